source flow/common.tcl
source flow/routing.tcl
source flow/report.tcl

# One session of the ECO loop. It starts from a routed database and that
# database's own extraction, repairs in one set of constraints, routes the
# nets that the repair touched, and extracts the result, which the next
# session starts from. The functional session repairs slew, capacitance,
# setup and hold. The test session repairs hold only, in the test modes'
# constraints, which one session cannot hold beside the functional ones.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/eco"}]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set stage [file tail $output]

# The test modes' hold paths, from the scan inputs and through the register
# port's clock multiplexer, exist only with test_mode set. Shift and memory
# BIST differ only in scan_en, which is left free so that one session
# covers both.
proc read_test_constraints {} {
    read_constraints constraints/mbist.sdc
    unset_case_analysis [get_ports scan_en]
}

read_design $input.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_flow_constraints
} else {
    read_test_constraints
}
set_flow_slew_limit
set_routing_resources
set block [ord::get_db_block]
file mkdir $build_dir/reports

# parasitics
# Only the input database's own extraction is read, never one of another
# database, so that the repair sees the wires that it changes.
foreach corner {slow fast} {
    read_spef -corner $corner ${input}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
set start [list [sta::worst_slack_scene [sta::find_scene slow] max] [sta::worst_slack_scene [sta::find_scene slow] min] \
    [sta::worst_slack_scene [sta::find_scene fast] min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "$stage: start setup [lindex $start 0] hold [lindex $start 1] [lindex $start 2] slew [lindex $start 3] capacitance [lindex $start 4]"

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

# repair
# Cells that exist now are locked, so that legalization moves only the new
# and resized ones.
remove_fillers
global_route -start_incremental
set trim_changes 0
if {$mode eq "func"} {
    source flow/macro_clocks.tcl
    set trim_changes [trim_macro_clocks $input]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst [[$inst getMaster] getName]]
    }
}
if {$mode eq "func"} {
    # Slew and capacitance first, since nets that the router detoured round
    # congestion can carry several times their placed load.
    repair_design
    # Setup repair is bounded in passes, so that a layout far from closure
    # still reaches sign-off with what a few passes gain.
    repair_timing -setup -setup_margin 0.02 -max_passes 5
}
repair_timing -hold -hold_margin 0.05

# Hold repair can leave a few endpoints. Each data pin among them gets a
# delay cell of its own in front of it, where its setup slack allows. Ports
# and asynchronous resets are left as they are. The pins are listed first,
# since the paths are gone once the timing changes.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![$pin is_top_level_port] && [$path check_role] eq "hold"} {
        lappend hold_pins [get_full_name $pin]
    }
}
set index 0
foreach name $hold_pins {
    if {[get_property [get_pins $name] slack_max] < 1.0} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
        -buffer_name ${stage}_hold_$index -net_name ${stage}_hold_$index
    incr index
}
# A locked cell that the repair resized keeps its place but not its width,
# and overlapped its neighbours (251 overlaps on run R14, found only after
# the detailed route): it is unlocked, so that legalization moves it too.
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

# reroute
# A net whose pins changed or moved loses its wires, and the router lays
# them again from new guides.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
global_route -end_incremental

# A session that touched no net keeps its input's wires, and needs no route.
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 1}]
set route_args [list -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter $iterations]
set violations 0
if {$touched} {
    set violations [detailed_route_counted {*}$route_args]
}

# Long rerouted nets can break the antenna rules again.
set round 0
while {$touched && $round < $antenna_rounds && [check_antennas] > 0} {
    hold_macro_outputs 0
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    hold_macro_outputs 1
    set violations [detailed_route_counted {*}$route_args]
    incr round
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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
write_stage_report $stage [list "mode $mode" \
    [format "start slow setup %.3f ns, hold %.3f ns slow, %.3f ns fast, %d slew and %d capacitance violations" \
        [expr {1e9 * [lindex $start 0]}] [expr {1e9 * [lindex $start 1]}] [expr {1e9 * [lindex $start 2]}] [lindex $start 3] [lindex $start 4]] \
    "macro clock changes $trim_changes" "nets rerouted $touched" "hold delay cells $index" \
    "router violations $violations" "antenna violations $antennas" \
    "slew violations [sta::max_slew_violation_count]" "capacitance violations [sta::max_capacitance_violation_count]"]
