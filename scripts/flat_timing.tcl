source flow/common.tcl
source scripts/stage_design.tcl

proc fail {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

# The block is one level, eqp, with no hardened partition inside it, so the
# flat timing across levels is the timing of that one level.
puts "flat_timing: 1 level (eqp), timed flat"

# routed database
set design [read_stage_design {eco final} "routed database"]

# one mode, with the tree propagated
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} message]} {
    fail $message
}
set_propagated_clock [all_clocks]

# extracted parasitics of the stage, one file a corner, or placement
# estimates for a DEF without routing
set spef [file rootname $design]
if {[file extension $design] eq ".def"} {
    estimate_parasitics -placement
    puts "flat_timing: parasitics estimated from placement"
} else {
    foreach corner {slow fast} {
        if {![file exists ${spef}_$corner.spef]} {
            fail "no extracted parasitics ${spef}_$corner.spef"
        }
        read_spef -corner $corner ${spef}_$corner.spef
    }
}

# worst slack at each corner
set failed {}
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} {
    fail "$mode: no timed endpoint in [file tail $design]"
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts [format "flat_timing: %s %s setup %.3f ns (tns %.3f) hold %.3f ns" $mode $corner $setup $tns $hold]
    if {$setup < 0.0} {
        lappend failed [format "%s setup %.3f ns" $corner $setup]
    }
    if {$hold < 0.0} {
        lappend failed [format "%s hold %.3f ns" $corner $hold]
    }
}
if {[llength $failed]} {
    fail "$mode: negative slack in [file tail $design]: [join $failed {, }]"
}
puts "PASS flat_timing: $mode, $endpoints endpoints, [file tail $design]"
