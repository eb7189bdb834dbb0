# Writes a stage's summary to reports/STAGE.txt and the log: worst setup and
# hold slack at each corner, cell area and utilization, and any further lines
# that the stage adds, such as overflow or the router's violations.
proc write_stage_report {stage {lines {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set summary {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
        lappend summary [format "%-5s setup %7.3f ns (tns %9.3f)   hold %7.3f ns" $corner $setup $tns $hold]
    }

    # Utilization is the plan's: standard-cell area, without fill, decap or
    # diodes, over the core area that the macros leave free.
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {_(fill|decap|antennanp)_?} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend summary [format "cells %d, cell area %.0f um2, utilization %.1f%%" \
        $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

    file mkdir $::build_dir/reports
    set channel [open $::build_dir/reports/$stage.txt w]
    foreach line [concat $summary $lines] {
        puts $channel $line
        puts "$stage: $line"
    }
    close $channel
}

# Extracts the routed wires and reads them at both corners, each also written
# as NAME_CORNER.spef, with the nominal wires as NAME.spef for the typical
# power and drop scripts. The kit's rules give nominal wires, and capacitance
# is moved by 12% up at the slow corner and down at the fast one, as sign-off
# does. Extraction changes the router's wires, so the database is written
# first.
# adjust_rc takes its factor against the extraction that it last scaled and
# not against a new one: after a second extraction the fast corner came out
# at 0.88/1.12 of nominal. Both corners are therefore scaled from one
# extraction.
proc read_extracted_parasitics {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $scale -gndc_factor $scale
        write_spef $::build_dir/${name}_$corner.spef
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
}

# Runs the detailed router and returns its own count of violations after its
# last pass, or "unknown" where it printed none. The report file that it
# writes lists at most 10,000 of a type.
proc detailed_route_counted {args} {
    utl::teeStringBegin
    detailed_route {*}$args
    set log [utl::teeStringEnd]
    set count unknown
    foreach {line value} [regexp -all -inline -line {Number of violations = (\d+)} $log] {
        set count $value
    }
    return $count
}

# Reads the total overflow from the last table of the router's summary. A
# log without that table stops the stage rather than reading as no overflow.
proc routed_overflow {log} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
    if {![llength $totals]} {
        error "the router's log has no table of overflow"
    }
    lindex $totals end
}
