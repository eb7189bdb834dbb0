source flow/common.tcl
source flow/report.tcl

read_design $build_dir/pdn.odb
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

hold_macro_outputs 1

# global placement
# Timing-driven placement diverged with the regions (GPL-0323) and took ten
# times as long, so placement is driven by wire length and routability, and
# timing is repaired after the clock tree.
global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# The regions have served global placement. Their groups are dropped, since
# the legalizer keeps every cell outside a group out of a region's rows and
# the repair and clock buffers here and later join none. The region boxes stay
# to mark the units' boundaries. With the bank ports' groups kept, a global
# route at placement overflowed by 20,885 against 3,776.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}

# read registers at their macro pins
# Each macro output's one load moves under its pin, just outside the macro's
# halo, before repair and legalization. Left where global placement puts
# them, read registers drift towards the hub, and their A_DOUT pins carry
# several times the macro's 64 fF output load limit.
set halo_dbu [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach sink [[$pin getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set load [$sink getInst]
            if {[[$load getMaster] isBlock]} continue
            set height [[$load getMaster] getHeight]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set load_y [expr {[$box yMin] - $halo_dbu - 2 * $height}]
            } else {
                set load_y [expr {[$box yMax] + $halo_dbu + $height}]
            }
            $load setLocation [expr {$x - [[$load getMaster] getWidth] / 2}] $load_y
        }
    }
}

# constants at their macro pins
# A tie cell that holds a macro input moves under its pin too, and stays
# there once legal (FIRM, set after the last legalization below). Left free,
# the legalizations of the clock tree and global route push ties a few
# hundred um along the crowded pin edge, and their wires give the macro pins
# slews several times the macro's 0.595 ns limit.
set macro_ties {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set tie ""
        foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$other getInst] getMaster] getName]]} {
                set tie [$other getInst]
            }
        }
        if {$tie eq ""} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set height [[$tie getMaster] getHeight]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set tie_y [expr {[$box yMin] - $halo_dbu - 2 * $height}]
        } else {
            set tie_y [expr {[$box yMax] + $halo_dbu + $height}]
        }
        $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] $tie_y
        lappend macro_ties $tie
    }
}

# scan chains
# Every scan flip-flop is put on one of eight chains in order of location.
# The flip-flops are cut into eight slabs of equal count from south to north,
# and each chain runs east through the lower half of its slab and back west
# through the upper half, so that both of its ends are near the west pins.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# A constant or buffer left without loads after a port is moved is removed.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flops [lsort -integer -index 2 $flops]
set chains 8
set count [llength $flops]
set enable [port_net $block scan_en]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set slab [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {$length / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $slab 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $slab $half end]]]
    set order [lmap item $order {lindex $item 0}]

    # A chain ends on its last flip-flop that is clocked from clk_core and is
    # no synchronizer stage. Ended on the register port's reset synchronizer,
    # a chain's scan_out misses output hold in shift.
    set last [expr {[llength $order] - 1}]
    while {[regexp {first_stage|second_stage|^u_reg_(port|reset)\.} [[lindex $order $last] getName]]} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
    }
    set term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$term getNet]
    $term disconnect
    $term connect $net
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
    lappend chain_lengths [llength $order]
}

# scan enable
# The functional constraints hold scan_en at 0, and the timer gives a
# constant net no slew, so repair_design would leave all of the enable's
# loads on one net, on which global routing's antenna check runs for close to
# an hour. Port buffers and electrical repair run with the enable free, and
# setup repair without it.
proc repair_design_scan_free {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# port buffers
# Every port that switches meets a buffer of its own before any logic, as
# sign-off's electrical check asks.
# Clock ports and test_mode, which is constant in every mode, are left out by
# the command.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

# setup repair
# Every rebuffer cell that drives only the next one is removed after each
# repair. On paths that it cannot close, repair_timing strings such chains,
# some of them of tens of links on one path, and each legalization spreads
# them further, so that the slack worsens from one repair to the next.
proc repair_setup {} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.3 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 10
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
                    lappend links [$inst getName]
                }
            }
        }
    }

    # remove_buffers without names removes every buffer
    if {[llength $links]} {
        remove_buffers {*}$links
    }
    puts "place: [llength $links] chained repair buffers removed"
}

# repair and legalization
estimate_parasitics -placement
repair_design_scan_free

# setup repair at the slow corner, so that the placed slack shows the logic
# and not the fanout trees that repair_design builds. Three passes still
# gained 1.3 ns in the last of them, so ten are allowed. The margin here and
# at the clock tree (0.3 ns) and global route (0.2 ns) covers what the fitted
# estimates still read better than the routed extraction.
repair_setup
detailed_placement

# the same repair again at the flow's slew limit
set_flow_slew_limit
estimate_parasitics -placement
repair_design_scan_free
repair_setup
detailed_placement

# Legalization moves the repaired cells, which cost 0.49 ns on the frozen
# RTL, so setup is repaired once more on the legal placement.
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose
foreach tie $macro_ties {
    $tie setPlacementStatus FIRM
}

# repair buffers join the supply nets
global_connect

# record
# Parasitics are estimated again, since legalization moved cells after
# repair. The report read 0.41 ns better without this.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
write_stage_report place [list "scan chains of $chain_lengths flip-flops"]

write_db $build_dir/place.odb

# picture of the cell density, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 5 -display_option {{Heat Maps/Placement Density} true} $build_dir/place.png
