source flow/common.tcl
source scripts/stage_design.tcl

proc fail {message} {
    puts "FAIL clock_skew: $message"
    exit 1
}

# database with a clock tree
set design [read_stage_design {eco final route cts} "database with a clock tree"]

# timing of the functional mode with the tree propagated
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
if {[catch {read_constraints $sdc} message]} {
    fail $message
}
set_propagated_clock [all_clocks]
set spef [file rootname $design]
if {[file exists ${spef}_slow.spef] && [file exists ${spef}_fast.spef]} {
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef
    set parasitics "extracted ([file tail $spef]_slow.spef, [file tail $spef]_fast.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::find_timing

# late rising arrival of clk_core at a pin in ns by corner, derated as the mode
# says; OpenSTA gives the corner only as the second field of the path's tag
proc arrivals {pin} {
    set found [dict create]
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {^\d+ (\S+) \S+ (\S+) } [$path tag] -> corner clock]} {
                fail "unreadable path tag [$path tag] at [get_full_name $pin]"
            }
            if {$clock eq "clk_core"} {
                dict set found $corner [expr {1e9 * [$path arrival]}]
            }
        }
        $iterator finish
    }
    if {[dict size $found] && [lsort [dict keys $found]] ne {fast slow}} {
        fail "clk_core reaches [get_full_name $pin] at the [dict keys $found] corner only"
    }
    return $found
}

# registers and macro clock pins
# clk_reg's registers behind the DFT clock mux are listed for clk_core too, but
# the functional mode keeps clk_core away from them
set register_pins {}
set register_arrivals {}
set macro_pins {}
set macro_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [arrivals $pin]
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            if {![dict size $arrival]} {
                fail "clk_core does not reach [get_full_name $pin]"
            }
            lappend macro_pins $pin
            lappend macro_arrivals $arrival
        }
    } elseif {[dict size $arrival]} {
        lappend register_pins $pin
        lappend register_arrivals $arrival
    }
}
if {![llength $register_pins] || ![llength $macro_pins]} {
    fail "clk_core reaches [llength $register_pins] registers and [llength $macro_pins] macro clock pins"
}
set early 0
set lines {}
foreach corner {slow fast} {
    set times [lmap arrival $register_arrivals {dict get $arrival $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    puts [format "%s: %d registers, insertion delay mean %.3f ns (%.3f to %.3f), skew %.3f ns" \
        $corner [llength $times] $mean $minimum $maximum [expr {$maximum - $minimum}]]
    lappend lines [format "%s skew %.3f ns, insertion %.3f ns" $corner [expr {$maximum - $minimum}] $mean]

    # the early macro clock is budgeted at the slow corner only
    set leads {}
    foreach pin $macro_pins arrival $macro_arrivals {
        set lead [expr {$mean - [dict get $arrival $corner]}]
        lappend leads $lead
        set note ""
        if {$corner eq "slow"} {
            if {$lead >= 0.5 && $lead <= 0.7} {
                incr early
            } else {
                set note ", outside 0.5 to 0.7 ns"
            }
        }
        puts [format "%s: macro clock lead %.3f ns%s at %s" $corner $lead $note [get_full_name $pin]]
    }
    lappend lines [format "%s macro lead %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

set passed [expr {$early == [llength $macro_pins]}]
puts "[expr {$passed ? "PASS" : "FAIL"}] clock_skew: $early of [llength $macro_pins] macros clocked 0.5 to 0.7 ns early\
    at the slow corner, [join $lines {, }] ([file tail $design], parasitics $parasitics)"
exit [expr {!$passed}]
