set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views_dir $build_dir/views
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $views_dir

# One view is written a session, named by VIEW. A corner (slow, typ, fast)
# gives its Liberty model and parasitics, a mode (func, shift, mbist) its
# constraints, and abstract the LEF abstract and the netlists. With several
# corners loaded, a timing model takes the slow corner's clock-to-output at
# the fast one too, and one mode's constraints cannot be unloaded for the next.
set view $::env(VIEW)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# Reads the cells' and macros' Liberty of one corner, into a named corner
# where the session has several.
proc read_corner_libraries {corner {scene ""}} {
    lassign [dict get $::corners $corner] cell_corner macro_corner
    set libraries [list $::platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro $::macros {
        set folder [expr {[file exists $::platform/lib/${macro}_$macro_corner.lib] ? $::platform : $::sram_views}]
        lappend libraries $folder/lib/${macro}_$macro_corner.lib
    }
    foreach library $libraries {
        if {$scene eq ""} {
            read_liberty $library
        } else {
            read_liberty -corner $scene $library
        }
    }
}

# corner libraries
if {$view in {func shift mbist}} {
    define_corners slow fast
    read_corner_libraries slow slow
    read_corner_libraries fast fast
} else {
    set corner [expr {[dict exists $corners $view] ? $view : "typ"}]
    read_corner_libraries $corner
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set folder [expr {[file exists $platform/lef/$macro.lef] ? $platform : $sram_views}]
    read_lef $folder/lef/$macro.lef
}

# The views are the signed-off layout's, which is the ECO's.
read_db $build_dir/eco.odb
set ::clock_tree_built 1
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# abstract and netlists
# Fill cells hold no devices and are left out of both netlists. The netlist
# with supplies is the one for LVS at the top.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/eqp.lef

    # The obstructions end at the last shape, short of the east edge, and are
    # widened to the outline so that the chip routes nothing over the block
    # below TopMetal2.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set channel [open $views_dir/eqp.lef]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set obstructions [regsub -all -line {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} [string range $text $start end] $outline]
    set channel [open $views_dir/eqp.lef w]
    puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions
    close $channel

    write_verilog -remove_cells $fill_masters $views_dir/eqp.v
    write_verilog -include_pwr_gnd -remove_cells $fill_masters $views_dir/eqp_supplies.v
    exit
}

# mode constraints
# The constraints as the routed layout resolves them, with both corners'
# extracted wires loaded, as sign-off has them. Port delays are written as
# numbers against the clock at the register nearest each clock's mean
# arrival, which is named at the head of the file.
if {$view in {func shift mbist}} {
    read_spef -corner slow $build_dir/eco_slow.spef
    read_spef -corner fast $build_dir/eco_fast.spef
    read_sdc constraints/$view.sdc
    write_sdc -digits 4 -no_timestamp $views_dir/eqp_$view.sdc.body

    set lines [list "# constraints of the $view mode, written by flow/views.tcl from [file tail $build_dir]/eco.odb" \
        "# port delays count from the clock at the reference pin of each set_input_delay and set_output_delay," \
        "# the clock pin of the register nearest the clock's mean arrival over its registers"]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        set arrivals {}
        foreach scene {slow fast} {
            lappend arrivals [format "%s %.3f ns" $scene [mean_clock_arrival $clock $scene]]
        }
        lappend lines "# $clock: $pin, mean arrival from the $clock port [join $arrivals {, }]"
        puts "reference $view $clock $pin [join $arrivals {, }]"
    }
    set body [open $views_dir/eqp_$view.sdc.body]
    set text [read $body]
    close $body
    file delete $views_dir/eqp_$view.sdc.body
    set channel [open $views_dir/eqp_$view.sdc w]
    puts $channel [join $lines \n]
    puts -nonewline $channel $text
    close $channel
    exit
}

# parasitics
# The kit's rules give nominal wires. Capacitance is moved by 12% up at the
# slow corner and down at the fast one.
set capacitance_scale [lindex [dict get $corners $corner] 2]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views_dir/eqp_$corner.spef
read_spef $views_dir/eqp_$corner.spef

# timing model
# It is written in the functional mode, and without the drivers and loads
# that the constraints give the ports, since the top's own take their place
# and would be counted twice: the output tables had the 10 fF of set_load on
# top of their own index. A later set_drive does not undo set_driving_cell,
# so the constraints are read with both commands turned into no-ops.
# write_timing_model takes no derating, so the model is the block's nominal
# timing at the corner, without its on-chip variation.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
rename set_load constraints_set_load
proc set_load {args} {}
read_sdc constraints/func.sdc
write_timing_model -library_name eqp_$corner -cell_name eqp $views_dir/eqp_$corner.lib
