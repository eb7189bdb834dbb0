# One session of the ECO loop. It starts from a routed database and that
# database's own extraction, repairs slew, capacitance, setup and hold in the
# functional and test modes at once, routes the nets that the repair touched,
# and extracts the result, which the next session starts from.

# modes
# The corners that common.tcl defines become the functional mode's scenes, so
# the mode is made first. The test mode gets scenes of its own. Commands that
# build constraints go to the mode of the command scene, which set_cmd_scene
# chooses before each mode's constraints are read.
set_mode func
source flow/common.tcl
source flow/routing.tcl
source flow/report.tcl
set_mode test
define_scene test_slow -mode test -liberty $slow_libs
define_scene test_fast -mode test -liberty $fast_libs

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/eco"}]
set stage [file tail $output]

read_design $input.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build_dir/reports

# test scenes' wire estimates
foreach corner {slow fast} {
    set from [sta::find_scene $corner]
    set to [sta::find_scene test_$corner]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            est::set_layer_rc_cmd $layer $to [est::layer_resistance $layer $from] [est::layer_capacitance $layer $from]
        }
    }
    foreach direction {h v} {
        est::set_${direction}_wire_signal_rc_cmd $to [est::wire_signal_resistance $from] [est::wire_signal_capacitance $from]
        est::set_${direction}_wire_clk_rc_cmd $to [est::wire_clk_resistance $from] [est::wire_clk_capacitance $from]
    }
}

# parasitics
# Only the input database's own extraction is read, never one of another
# database, so that the repair sees the wires that it changes. It is read
# before the constraints, because the port budgets count from the clock
# arrivals, as at sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner ${input}_$corner.spef
    read_spef -corner test_$corner ${input}_$corner.spef
}

# functional constraints
sta::set_cmd_scene slow
read_flow_constraints
set_flow_slew_limit

# test constraints
# The test modes' hold paths, from the scan inputs and through the register
# port's clock multiplexer, exist only with test_mode set. Shift and memory
# BIST differ only in scan_en, which is left free so that one mode covers
# both. The sign-off SDC helper keeps one list of ports with a referenced
# input delay for the whole session, so it is cleared for the second mode.
sta::set_cmd_scene test_slow
set ::clock_arrival::referenced {}
read_constraints constraints/mbist.sdc
unset_case_analysis [get_ports scan_en]
# scan_en is constant in shift and in memory BIST, so its own paths are
# timed in neither; left free here, they failed setup by up to 1.2 ns into
# the clock gates' scan enables.
set_false_path -from [get_ports scan_en]
set_flow_slew_limit
sta::set_cmd_scene slow

# slack by scene
proc report_scenes {stage label} {
    set figures {}
    foreach scene {slow fast test_slow test_fast} {
        lappend figures [format "%s setup %.3f hold %.3f" $scene \
            [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}] \
            [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
    }
    set line "$label [join $figures {, }], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    puts "$stage: $line"
    return $line
}
set start [report_scenes $stage start]
source flow/far_end.tcl
set far_start [dict size [far_end_pins]]

# Each net is known by its pins and their places, so that the nets that the
# repair touches can be found afterwards.
proc net_signature {net} {
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_signature $net]
}
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# repair
# Cells that exist now are locked, so that legalization moves only the new
# and resized ones.
remove_fillers
global_route -start_incremental
source flow/macro_clocks.tcl
source flow/eco_clocks.tcl
# The gate copies and the register port's balance are measured on the design
# as loaded, before the trim.
set clock_nets [eco_clock_moves $input $stage]
set trim_changes [trim_macro_clocks $input]
# A round whose trim changed nothing estimates the whole design once more and
# reads its extraction again. Without it, a round can stop at its first
# repair (EST-0104, inconsistent parasitics state), although the trim has
# estimated the design and read the extraction before finding no change.
if {!$trim_changes} {
    read_extraction $input {}
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }
}

# A net that the repair changes loses its extracted parasitics. Without a
# source of estimates it then has none (EST-0027), so repair saw its new
# buffers drive no wire, and every rebuffering move failed (RSZ-0075). The
# placement estimate is taken for those nets only; the others keep the
# extraction.
est::set_parasitics_src placement

# Slew and capacitance first, since nets that the router detoured round
# congestion can carry several times their placed load.
repair_design

# repair_design works in the command scene's mode alone, and the functional
# mode holds scan_en at 0, which leaves the scan-enable nets without a slew.
# Pins on them then exceed the limit (a clock gate's scan enable allows
# 2.51 ns), so the test mode repairs again.
sta::set_cmd_scene test_slow
repair_design
sta::set_cmd_scene slow
# Setup repair is bounded in passes, so that a layout far from closure
# still reaches sign-off with what a few passes gain.
repair_timing -setup -setup_margin 0.02 -max_passes 5
# Hold repair sees the setup slack of both modes and refuses a buffer where
# it lacks room, so a test-mode hold fix no longer breaks functional setup.
repair_timing -hold -hold_margin 0.05

# Hold repair checks setup before each buffer but backs one out only when it
# worsens the design's worst setup slack, which a failing path elsewhere
# hides. A hold buffer that leaves a failing setup path through itself is
# removed again.
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] || ![string match hold* $name]} continue
    set pin [get_pins -quiet $name/X]
    if {[llength $pin] && [get_property $pin slack_max] < 0.0} {
        lappend removed $name
    }
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}

# Hold repair can leave a few endpoints. Each data pin among them gets a
# delay cell of its own in front of it, the longest that its setup slack
# allows: about 0.6 ns at the slow corner for the long cell and 0.25 ns for
# the short one, at a light load. Ports and asynchronous resets are left as they are. The pins are
# listed first, since the paths are gone once the timing changes.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![$pin is_top_level_port] && [$path check_role] eq "hold"} {
        lappend hold_pins [get_full_name $pin]
    }
}
# A scan data input of the register port can keep a few ps of test-mode
# hold miss at the fast corner round after round: the functional mode's
# crossing bound leaves it less setup slack than the long cell needs, so the
# short cell is tried next.
set delay_cells {{sg13g2_dlygate4sd3_1 1.0} {sg13g2_dlygate4sd1_1 0.5}}
set index 0
foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_max]
    foreach entry $delay_cells {
        lassign $entry cell needed
        if {$slack >= $needed} {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name ${stage}_hold_$index -net_name ${stage}_hold_$index
            incr index
            break
        }
    }
}
# Pins near the kit's slew limits get a buffer beside them (far_end.tcl).
# This comes after the repairs, which judge the nets by their estimates, and
# before legalization, which places the new buffers.
lassign [insert_far_end_buffers $stage] far_buffers far_left

# A locked cell that the repair resized keeps its place but not its width,
# and overlaps its neighbours, which only the detailed route would find: it
# is unlocked, so that legalization moves it too.
foreach entry $locked {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
}

# touched nets
# A net whose pins changed or moved is estimated afresh, so that the timing
# before the route adds the estimates of the touched nets to the input's
# extraction.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    lappend touched $net
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net]} {
        est::estimate_parasitic_net $sta_net
    }
}
set placed [report_scenes $stage placed]

# reroute
# A touched net loses its wires, and the router lays them again from new
# guides.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A session that touched no net keeps its input's wires, and needs no route.
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set route_args [list -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter $iterations]
set violations 0
if {[llength $touched]} {
    set violations [detailed_route_counted {*}$route_args]
}

# Long rerouted nets can break the antenna rules again, and rounds go on
# while they reduce the count.
set round 0
set antennas [expr {[llength $touched] ? [check_antennas] : 0}]
while {$round < $antenna_rounds && $antennas > 0} {
    hold_macro_outputs 0
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    hold_macro_outputs 1
    set violations [detailed_route_counted {*}$route_args]
    incr round
    set previous $antennas
    set antennas [check_antennas]
    puts "$stage: antenna round $round, $previous nets before and $antennas after"
    if {$antennas >= $previous} {
        break
    }
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# record
set antennas [check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $output.odb
write_def $output.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $output.v
read_extracted_parasitics [file tail $output]
foreach corner {slow fast} {
    read_spef -corner test_$corner $build_dir/[file tail $output]_$corner.spef
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
set far_routed [dict size [far_end_pins]]
write_stage_report $stage [list $start $placed [report_scenes $stage routed] \
    "macro clock changes $trim_changes" "clock moves [llength $clock_nets] nets" "nets rerouted [llength $touched]" "hold buffers removed for setup [llength $removed]" "hold delay cells $index" \
    "far-end buffers $far_buffers, pins left for their setup slack $far_left" \
    "slew pins near the kit's limits $far_start before and $far_routed after" \
    "router violations $violations" "antenna violations $antennas"]
