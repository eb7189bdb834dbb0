# early macro clock window
set macro_early_window {0.5 0.7}
set macro_early_target 0.6
set stage_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# late rising arrival at the slow corner, in ns
proc slow_core_arrival {pin} {
    set arrival ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\d+ slow \S+ clk_core } [$path tag]]} {
                set arrival [expr {1e9 * [$path arrival]}]
            }
        }
        $paths finish
    }
    return $arrival
}

proc core_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && [slow_core_arrival $pin] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_register_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_core_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc macro_early {macro mean} {
    sta::find_timing
    expr {$mean - [slow_core_arrival [sta::find_pin [$macro getName]/A_CLK]]}
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc driver_arrival {net} {
    set pin [net_driver $net]
    slow_core_arrival [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# pin buffer, stages from the source on, source net
proc macro_branch {macro} {
    set buffer [[net_driver [[$macro findITerm A_CLK] getNet]] getInst]
    set stages {}
    set net [[$buffer findITerm A] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![string match "[$buffer getName]_delay*" [$inst getName]]} break
        set stages [linsert $stages 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    list $buffer $stages $net
}

# The estimate of a single net leaves the timer's delays as they were, so
# all of them are computed again.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    sta::delays_invalid
}

proc cell_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Only buffers are followed, so that a macro behind a clock gate stays
# behind it.
proc source_candidates {source macro later} {
    set block [ord::get_db_block]
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    lassign [[$macro findITerm A_CLK] getAvgXY] found x y
    set found {}
    set pending [list $source]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$later} {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {![$pin isInputSignal] || ![string match *_buf_* [[$inst getMaster] getName]]} continue
                if {[string match clk_core_macro* [$inst getName]]} continue
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend found $output
                    lappend pending $output
                }
            }
        } elseif {[net_driver $net] ne ""} {
            set inst [[net_driver $net] getInst]
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                set input [[$inst findITerm A] getNet]
                lappend found $input
                lappend pending $input
            }
        }
    }
    set candidates {}
    foreach net $found {
        if {[net_driver $net] eq ""} continue
        lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach && [llength [$net getITerms]] < 8} {
            lappend candidates $net
        }
    }
    return $candidates
}

proc add_stage {buffer} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst [$buffer getName]_delay$index] ne "NULL"} {
        incr index
    }
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [$buffer getName]_delay$index]
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
    set input [$buffer findITerm A]
    set net [$input getNet]
    $input disconnect
    [$stage findITerm A] connect $net
    set output [odb::dbNet_create $block [$stage getName]_net]
    $output setSigType CLOCK
    [$stage findITerm X] connect $output
    $input connect $output
    return $stage
}

proc remove_stage {stage} {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $input
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return $input
}

# free stretch of row round each cell
proc row_gaps {cells} {
    set block [ord::get_db_block]
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
    foreach inst [$block getInsts] {
        lappend boxes [$inst getBBox]
    }
    set gaps {}
    foreach cell $cells {
        set box [$cell getBBox]
        set left [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        foreach other $boxes {
            if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
            if {[$other xMax] <= [$box xMin]} {
                set left [expr {max($left, [$other xMax])}]
            } elseif {[$other xMin] >= [$box xMax]} {
                set right [expr {min($right, [$other xMin])}]
            }
        }
        lappend gaps [list $left $right]
    }
    return $gaps
}

# A resized stage is kept within its own stretch of row. Left to
# legalization, a delay cell beside the banks moved 67 um, and its macro
# went from 0.64 to 0.43 ns early.
proc fit_in_row {inst gap} {
    lassign $gap left right
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {max($left, min($x, $right - $width))}] $y
}

# A resize of the first stage is taken only when no later stage reaches the
# window, because its pin is on the source net, which would then be routed
# again with all its registers.
proc trim_step {macro mean early} {
    lassign [macro_branch $macro] buffer stages source
    lassign $::macro_early_window low high
    set target $::macro_early_target

    set trials {}
    foreach stage $stages gap [row_gaps $stages] {
        set original [$stage getMaster]
        foreach name $::stage_masters {
            set master [[ord::get_db] findMaster $name]
            if {$name eq [$original getName] || [$master getWidth] > [lindex $gap 1] - [lindex $gap 0]} continue
            $stage swapMaster $master
            set trial [macro_early $macro $mean]
            lappend trials [list $stage $name $trial [expr {abs($trial - $target)}] $gap]
        }
        $stage swapMaster $original
    }

    # resize
    set trials [lsort -real -index 3 $trials]
    set best [lindex $trials 0]
    foreach trial $trials {
        if {[lindex $trial 0] ne [lindex $stages 0] && [lindex $trial 2] >= $low && [lindex $trial 2] <= $high} {
            set best $trial
            break
        }
    }
    if {[llength $best] && [lindex $best 3] < abs($early - $target) - 0.005} {
        lassign $best stage name
        $stage setPlacementStatus PLACED
        $stage swapMaster [[ord::get_db] findMaster $name]
        fit_in_row $stage [lindex $best 4]
        return [list [list $stage] {}]
    }

    # add or remove a stage
    set later [expr {$early > $target}]
    if {$later && [llength $stages] > 0 && [llength $stages] < 4} {
        set stage [add_stage $buffer]
        return [list [list $stage] [cell_nets [list $stage]]]
    }
    if {!$later && [llength $stages] > 0} {
        set input [remove_stage [lindex $stages end]]
        return [list {} [list $input]]
    }

    # move the source
    set branch_delay [expr {$mean - $early - [driver_arrival $source]}]
    set chosen ""
    set error [expr {abs($early - $target)}]
    foreach net [source_candidates $source $macro $later] {
        set trial [expr {$mean - [driver_arrival $net] - $branch_delay}]
        if {abs($trial - $target) < $error} {
            set error [expr {abs($trial - $target)}]
            set chosen $net
        }
    }
    if {$chosen eq ""} {
        if {$later && [llength $stages] < 4} {
            set stage [add_stage $buffer]
            return [list [list $stage] [cell_nets [list $stage]]]
        }
        return {}
    }
    set first [lindex [concat $stages [list $buffer]] 0]
    set input [$first findITerm A]
    $input disconnect
    $input connect $chosen
    return [list {} [list $source $chosen]]
}

proc legalize_cells {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $insts {
        $inst setPlacementStatus FIRM
    }
}

# The estimator takes single nets only after a whole-design estimate, and
# then counts every edit as a net to estimate again, which stops the next
# repair (EST-0104) until the whole design is estimated once more. The
# input's extraction is therefore read again over each such estimate.
proc read_extraction {input nets} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner ${input}_$corner.spef
        if {[sta::find_scene test_$corner] ne "NULL"} {
            read_spef -corner test_$corner ${input}_$corner.spef
        }
    }
    if {[llength $nets]} {
        estimate_nets $nets
    }
}

# Only a macro outside the window is trimmed, so that a database inside it
# is left exactly as it was. The input names the loaded extraction, and the
# number of changes is returned.
proc trim_macro_clocks {input} {
    lassign $::macro_early_window low high
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]

    # measure
    sta::find_timing
    set registers [core_register_pins]
    set mean [mean_register_arrival $registers]
    set start [dict create]
    set outside 0
    foreach macro $macros {
        set early [macro_early $macro $mean]
        dict set start $macro $early
        if {$early < $low || $early > $high} {
            incr outside
        }
    }
    if {$outside} {
        read_extraction $input {}
    }

    # trim
    set changes 0
    set changed {}
    set estimated {}
    foreach round [expr {$outside ? "1 2" : ""}] {
        foreach macro $macros {
            for {set step 0} {$step < 6} {incr step} {
                set early [macro_early $macro $mean]
                if {$early >= $low && $early <= $high} break
                set change [trim_step $macro $mean $early]
                if {![llength $change]} break
                lassign $change cells nets
                incr changes
                lappend changed {*}[lmap cell $cells {$cell getName}]
                if {[llength $nets]} {
                    estimate_nets $nets
                    lappend estimated {*}[lmap net $nets {$net getName}]
                }
                sta::find_timing
                set mean [mean_register_arrival $registers]
                puts [format "macro clock trim: %s step %d, early %.3f ns predicted" [$macro getName] [expr {$step + 1}] [macro_early $macro $mean]]
            }
        }
        if {!$changes} break

        # legalize
        set cells {}
        foreach name [lsort -unique $changed] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend cells $inst
            }
        }
        legalize_cells $cells

        # The nets that the branches drive are estimated again once their
        # cells are legal. A source net keeps its extraction, since one pin
        # hardly changes its route.
        set nets {}
        foreach net [cell_nets $cells] {
            if {[string match clk_core_macro* [[[net_driver $net] getInst] getName]]} {
                lappend nets $net
            }
        }
        set nets [lsort -unique $nets]
        estimate_nets $nets
        lappend estimated {*}[lmap net $nets {$net getName}]
        sta::find_timing
        set mean [mean_register_arrival $registers]
        set outside 0
        foreach macro $macros {
            set early [macro_early $macro $mean]
            if {$early < $low || $early > $high} {
                incr outside
            }
        }
        if {!$outside} break
    }

    # extraction and estimates
    if {$changes} {
        set nets {}
        foreach name [lsort -unique $estimated] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        read_extraction $input $nets
        sta::find_timing
        set mean [mean_register_arrival $registers]
    }

    # record
    foreach macro $macros {
        lassign [macro_branch $macro] buffer stages source
        puts [format "macro clock early %.3f ns, %s %.3f ns: %s (stages %s, source %s)" [dict get $start $macro] \
            [expr {$changes ? "predicted" : "unchanged"}] [macro_early $macro $mean] [$macro getName] \
            [expr {[llength $stages] ? [join [lmap stage $stages {[$stage getMaster] getName}] {, }] : "none"}] [$source getName]]
    }
    return $changes
}
