source flow/common.tcl
source flow/report.tcl
source flow/macro_clocks.tcl

read_design $build_dir/place.odb
read_flow_constraints
set_flow_slew_limit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock networks
# Each clock is followed from its port through clock gates, the DFT mux and
# buffers. Every net on the way is a clock net, and the registers below are
# its sinks.
proc passes_clock {inst} {
    regexp {_(slgcp|lgcp|mux2|buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]
}

proc clock_nets_below {net} {
    set found [list $net]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![passes_clock $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_nets_below [$output getNet]]
            }
        }
    }
    return $found
}

# Inverters on a clock are copied next to each of their loads first, so that
# the tree builder does not buffer an inverted clock.
repair_clock_inverters
set core_net [[$block findBTerm clk_core] getNet]
set clock_nets {}
foreach port {clk_core clk_reg tck} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        if {$net ni $clock_nets} {
            lappend clock_nets $net
        }
    }
}

# macro clock pins
# The macros' clock pins leave their nets before the tree is built, and are
# hung on the trunk ahead of the registers afterwards.
set macro_pins {}
foreach net $clock_nets {
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            lappend macro_pins [list $pin $net]
        }
    }
}
foreach entry $macro_pins {
    [lindex $entry 0] disconnect
}

# trunk line
# The trunk runs along the middle of the band between the two bank rows.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set trunk_y [expr {($band_bottom + $band_top) / 2}]
set trunk_y [expr {[$core yMin] + round(double($trunk_y - [$core yMin]) / $row_height) * $row_height}]

# A net's name differs from its driver's, since a parasitics file that
# names both alike cannot be read back.
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($::site_width)) * $::site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# trunk
# From the root in the middle, each node drives the middles of its two halves
# of the band, until a node's half is at most tap_span wide. Those last nodes
# are the taps. Branches longer than repeater_span get repeaters, so that
# every tap is the same number of large buffers from the root.
set trunk_master sg13g2_buf_16
set tap_span [expr {450 * $dbu}]
set repeater_span [expr {450 * $dbu}]
set trunk_nodes {}
set taps {}
proc grow {name lx ux depth input} {
    set x [expr {($lx + $ux) / 2}]
    set output [add_buffer $name $::trunk_master $x $::trunk_y $input]
    lappend ::trunk_nodes [list $output $x $depth]
    if {$ux - $lx <= $::tap_span} {
        lappend ::taps [list $lx $ux $output]
        return
    }
    foreach {side child_lx child_ux} [list west $lx $x east $x $ux] {
        set child_x [expr {($child_lx + $child_ux) / 2}]
        set steps [expr {int(ceil(abs($child_x - $x) / double($::repeater_span)))}]
        set net $output
        for {set step 1} {$step < $steps} {incr step} {
            set net [add_buffer ${name}_${side}_repeater$step $::trunk_master \
                [expr {$x + ($child_x - $x) * $step / $steps}] $::trunk_y $net]
            lappend ::trunk_nodes [list $net [expr {$x + ($child_x - $x) * $step / $steps}] [expr {$depth + $step}]]
        }
        grow ${name}_$side $child_lx $child_ux [expr {$depth + $steps}] $net
    }
}

# The centre of a list of pins, in database units.
proc pins_centre {pins} {
    set xs 0
    set ys 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]
}

# clock gate copies
# A clock gate's registers lie where their data takes them, and one gate's
# registers can spread over thousands of um of the band. The tree builder
# then strings a few of them on each leaf, and a leaf's wire runs hundreds of
# um along the path memories' row. Each gate whose registers lie in more
# than one tap's part of the band, or on both sides of the trunk, gets a copy
# for each further part, with the same clock, enable and test enable, at the
# centre of that part's registers; the gate itself moves to the centre of the
# part that holds most of them. A macro behind such a gate is clocked from
# the part whose gate is nearest to it (its branch is built further down).
proc tap_part {x y} {
    set index 0
    foreach tap $::taps {
        if {$x < [lindex $tap 1]} break
        incr index
    }
    list [expr {min($index, [llength $::taps] - 1)}] [expr {$y > $::trunk_y}]
}

set gate_parts [dict create]
proc split_clock_gates {} {
    set block [ord::get_db_block]
    set new_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {_(slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set parts [dict create]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [$pin getAvgXY] found x y
            dict lappend parts [tap_part $x $y] $pin
        }
        if {[dict size $parts] < 2} continue
        dict set ::gate_parts $net [list $net]
        set parts [lsort -integer -decreasing -index 1 [lmap {part pins} $parts {list $pins [llength $pins]}]]
        $inst setLocation {*}[pins_centre [lindex $parts 0 0]]
        set copy 0
        foreach part [lrange $parts 1 end] {
            incr copy
            set name "[$inst getName]_part$copy"
            set gate [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    [$gate findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
            }
            set gated [odb::dbNet_create $block "${name}_net"]
            $gated setSigType CLOCK
            [$gate findITerm GCLK] connect $gated
            foreach pin [lindex $part 0] {
                $pin disconnect
                $pin connect $gated
            }
            $gate setLocation {*}[pins_centre [lindex $part 0]]
            $gate setPlacementStatus PLACED
            lappend new_nets $gated
            dict lappend ::gate_parts $net $gated
        }
    }
    global_connect
    return $new_nets
}
set sinks {}
foreach pin [$core_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend sinks $pin
    }
}
grow clk_core_trunk [$core xMin] [$core xMax] 0 $core_net

# The gates are split by the taps' parts of the band, so once the trunk is
# grown; copies on the core clock join the sinks that move to the taps.
set gate_nets [split_clock_gates]
lappend clock_nets {*}$gate_nets
foreach net $gate_nets {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set clock_pin [[$pin getInst] findITerm CLK]
            if {[$clock_pin getNet] eq $core_net} {
                lappend sinks $clock_pin
            }
        }
    }
}
puts "clock gate copies: [llength $gate_nets]"

# Each register, clock gate and the DFT mux moves to the tap whose part of
# the band holds it.
foreach pin $sinks {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach tap $taps {
        lassign $tap lx ux net
        if {$x < $ux} break
    }
    $pin disconnect
    $pin connect $net
}
puts [format "trunk: %d buffers at y %.2f um, %d taps %.0f um apart" \
    [llength $trunk_nodes] [expr {double($trunk_y) / $dbu}] [llength $taps] \
    [expr {double([lindex $taps 0 1] - [lindex $taps 0 0]) / $dbu}]]

# leaf trees
# Below each tap, behind each clock gate and on clk_reg and tck, the tree
# builder makes clusters of at most 8 sinks, the kit's fanout limit. The net
# names go over as one plain string, since a Tcl list would brace the escaped
# brackets in them.
set leaf_nets [lmap tap $taps {lindex $tap 2}]
foreach net $clock_nets {
    if {$net ne $core_net} {
        lappend leaf_nets $net
    }
}
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets {$net getName}] " "] \
    -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

# A tree buffer's signal input and output pins, or an empty list for a cell
# that is not a tree buffer.
proc clock_buffer_pins {inst} {
    if {![string match clkbuf_* [$inst getName]]} {
        return {}
    }
    set input ""
    set output ""
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$pin isOutputSignal]} {
            set output $pin
        } elseif {[$pin isInputSignal]} {
            set input $pin
        }
    }
    if {$output eq "" || $input eq ""} {
        return {}
    }
    list $input $output
}


# A copy of a tree buffer, fed from the buffer's input net, takes over the
# given sinks and stands at their centre.
proc copy_clock_buffer {inst input output name sinks} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    lassign [pins_centre $sinks] x y
    foreach pin $sinks {
        $pin disconnect
        $pin connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}

# The tree builder drives a small gated net of up to 16 sinks from one buffer,
# which left 15 clock buffers at a fanout of 16 against the kit's 8 on the
# first full pass. Each such buffer gets copies beside it, and its sinks are
# shared among them in runs of at most 8, west to east, so that every copy
# drives a compact group at the same depth of the tree.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach inst [$block getInsts] {
        set pins [clock_buffer_pins $inst]
        if {![llength $pins]} continue
        lassign $pins input output
        set sinks {}
        foreach pin [[$output getNet] getITerms] {
            if {[$pin isInputSignal]} {
                lappend sinks [list $pin [lindex [$pin getAvgXY] 1]]
            }
        }
        if {[llength $sinks] <= $limit} continue
        set sinks [lsort -integer -index 1 $sinks]
        set groups [expr {int(ceil(double([llength $sinks]) / $limit))}]
        set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            copy_clock_buffer $inst $input $output "[$inst getName]_copy$group" [lmap member $members {lindex $member 0}]
            incr copies
        }
    }
    global_connect
    return $copies
}

# A macro lies between two points when it spans the first one's x and lies
# between their heights.
proc macro_between {macros x y other_y} {
    foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] < max($y, $other_y) && [$box yMax] > min($y, $other_y)} {
            return 1
        }
    }
    return 0
}

# A buffer taken across a macro is fed from the nearest net up its tree whose
# driver lies on its own side, so that the clock crosses the macro once. Fed
# from its old input, a copy above a path memory can take its clock from a
# buffer below it, which takes its own from above: both wires go round the
# memory row, and the registers below them come out nanoseconds late.
proc feed_from_own_side {input macros} {
    lassign [$input getAvgXY] found x y
    set net [$input getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return 0
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        if {![macro_between $macros $x $y $driver_y]} break
        set inst [$driver getInst]
        if {![regexp {_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq [$input getNet]} {
        return 0
    }
    $input disconnect
    $input connect $net
    return 1
}

# The tree builder clusters sinks by distance alone, so that one leaf buffer
# above the path memories' row also clocks registers below it, and its wire
# goes round the memory, with several times the target clock slew. The sinks
# of a buffer that a macro separates from it, on the vertical from the sink to
# the buffer's row, go to a copy of the buffer at their centre, or the
# buffer moves there if they are all its sinks.
proc split_clock_across_macros {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set copies 0
    set moved {}
    foreach inst [$block getInsts] {
        set pins [clock_buffer_pins $inst]
        if {![llength $pins]} continue
        lassign $pins input output
        set buffer_y [lindex [$output getAvgXY] 2]
        set cut {}
        foreach pin [[$output getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [$pin getAvgXY] found x y
            if {[macro_between $macros $x $y $buffer_y]} {
                lappend cut $pin
            }
        }
        if {![llength $cut]} continue
        if {[llength $cut] == [llength [[$output getNet] getITerms]] - 1} {
            # every sink lies beyond the macro: the buffer itself moves
            $inst setLocation {*}[pins_centre $cut]
            lappend moved $input
        } else {
            copy_clock_buffer $inst $input $output "[$inst getName]_across" $cut
            lappend moved [[$block findInst "[$inst getName]_across"] findITerm [[$input getMTerm] getName]]
        }
        incr copies
    }
    set fed 0
    foreach input $moved {
        incr fed [feed_from_own_side $input $macros]
    }
    global_connect
    return [list $copies $fed]
}
lassign [split_clock_across_macros] copies fed
puts "clock buffers copied or moved across macros: $copies, fed from their own side: $fed"
puts "clock buffers copied for fanout: [split_clock_fanout 8]"
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock balance
# Registers behind the inferred clock gates arrive up to 2 ns later than those
# on the taps' own trees, since each gate adds its delay and a tree of its own.
# Early branches get delay cells in front of their clock input, as high in the
# tree as all of the registers below allow, so that the registers meet near
# the latest common arrival. Registers left early on a net that also feeds
# clock cells get a chain of their own that ends in a buffer.
proc spread {sorted} {
    set last [expr {[llength $sorted] - 1}]
    join [lmap share {0 0.01 0.05 0.5 0.95 0.99 1} {format %.3f [lindex $sorted [expr {int($share * $last)}]]}] " "
}

proc register_latencies {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set latencies [dict create]
    foreach {pin corners} $pins {
        dict set latencies [sta::sta_to_db_pin $pin] [expr {1e9 * [dict get $corners slow]}]
    }
    return $latencies
}

proc clock_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return ""
}

# The smallest slack to the target among the registers below a net.
proc least_deficit {net} {
    if {[dict exists $::least $net]} {
        return [dict get $::least $net]
    }
    set least Inf
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[passes_clock [$pin getInst]]} {
            set below [clock_output [$pin getInst]]
            if {$below ne ""} {
                set least [expr {min($least, [least_deficit $below])}]
            }
        } elseif {[dict exists $::latencies $pin]} {
            set least [expr {min($least, $::balance_target - [dict get $::latencies $pin])}]
        }
    }
    dict set ::least $net $least
    return $least
}

proc delay_chain {source deficit x y} {
    foreach {master delay} $::balance_cells {
        while {$deficit >= $delay} {
            set source [add_buffer clk_core_balance$::balance_index $master $x $y $source]
            incr ::balance_index
            set deficit [expr {$deficit - $delay}]
        }
    }
    return $source
}

proc balance_net {net applied} {
    set early {}
    set least Inf
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[passes_clock $inst]} {
            set below [clock_output $inst]
            if {$below eq ""} continue
            set deficit [expr {[least_deficit $below] - $applied}]
            if {$deficit >= $::balance_step && $deficit < Inf} {
                lassign [$inst getLocation] x y
                $pin disconnect
                $pin connect [delay_chain $net $deficit $x $y]
                balance_net $below [expr {$applied + $deficit}]
            } else {
                balance_net $below $applied
            }
        } elseif {[dict exists $::latencies $pin]} {
            set deficit [expr {$::balance_target - [dict get $::latencies $pin] - $applied}]
            if {$deficit >= $::balance_step + 0.15} {
                lappend early $pin
                set least [expr {min($least, $deficit)}]
            }
        }
    }
    if {[llength $early]} {
        lassign [[[lindex $early 0] getInst] getLocation] x y
        set chain [delay_chain $net [expr {$least - 0.15}] $x $y]
        set source [add_buffer clk_core_balance$::balance_index sg13g2_buf_4 $x $y $chain]
        incr ::balance_index
        foreach pin $early {
            $pin disconnect
            $pin connect $source
        }
    }
}

set balance_cells {
    sg13g2_dlygate4sd3_1 0.6
    sg13g2_dlygate4sd2_1 0.3
    sg13g2_dlygate4sd1_1 0.22
    sg13g2_buf_1 0.12
}
set balance_step 0.3
set balance_index 0
foreach round {1 2} {
    estimate_parasitics -placement
    set latencies [register_latencies]
    set sorted [lsort -real [dict values $latencies]]
    if {$round == 1} {
        set balance_target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    }
    set least [dict create]
    set before $balance_index
    balance_net $core_net 0.0
    puts [format "balance round %d: registers %s ns, target %.3f ns, %d cells added" $round \
        [spread $sorted] $balance_target [expr {$balance_index - $before}]]
    detailed_placement
}
estimate_parasitics -placement
puts "balanced: registers [spread [lsort -real [dict values [register_latencies]]]] ns"

# test clock of the register port
# In the test modes the DFT mux passes clk_core to the register port, whose
# registers are then timed against the core registers' mean arrival. Its
# clk_core input would hang on a leaf behind the delay cells that balance
# that leaf's own registers, and in mbist the port's registers would arrive
# more than sign-off's 0.5 ns after the mean; the scan inputs into the port
# would then need hold padding that breaks their functional setup. The input moves to its tap's net and
# gets a delay chain of its own, sized with test_mode set so that the port's
# registers meet the other registers' mean at the slow corner.
set mux [$block findInst u_reg_clock_mux.u_mux]
set mux_input [$mux findITerm A1]
set port_registers {}
foreach net [clock_nets_below [[$mux findITerm X] getNet]] {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![passes_clock [$pin getInst]]} {
            lappend port_registers [[$pin getInst] getName]
        }
    }
}
lassign [$mux_input getAvgXY] found mux_x mux_y
foreach tap $taps {
    lassign $tap lx ux tap_net
    if {$mux_x < $ux} break
}
$mux_input disconnect
$mux_input connect $tap_net
proc test_clock_means {port_registers} {
    set_case_analysis 1 [get_ports test_mode]
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk_core] name pins means
    set_case_analysis 0 [get_ports test_mode]
    set port {}
    set others {}
    foreach {pin corners} $pins {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {$name in $port_registers} {
            lappend port [expr {1e9 * [dict get $corners slow]}]
        } else {
            lappend others [expr {1e9 * [dict get $corners slow]}]
        }
    }
    list [expr {[tcl::mathop::+ {*}$port] / [llength $port]}] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [llength $port]
}
lassign [test_clock_means $port_registers] port_mean core_mean port_count
set deficit [expr {$core_mean - $port_mean}]
if {$deficit >= [lindex $balance_cells end]} {
    $mux_input disconnect
    $mux_input connect [delay_chain $tap_net $deficit $mux_x $mux_y]
}
detailed_placement
lassign [test_clock_means $port_registers] port_after core_after
puts [format "register port test clock: %d registers at %.3f ns on the tap against %.3f ns, %.3f ns after its delay chain against %.3f ns" \
    $port_count $port_mean $core_mean $port_after $core_after]
estimate_parasitics -placement

# early macro clocks
# Each macro's clock pins get a branch of their own: four delay stages and a
# buffer beside the pins, fed from its clock's tree near them, so that they
# run about 0.6 ns ahead of the registers' mean arrival at the slow corner.
# The read data then has more of the cycle, and the macro inputs meet their
# hold with less padding. A macro behind a clock gate stays behind it.
set early_target 0.6
set reach [expr {200 * $dbu}]

# A pin's latency is measured as the port budgets measure the registers',
# midway between early and late, once the timing is up to date.
proc pin_latency {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
}

proc driver_inst {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
}
# The ungated tree is the trunk and the buffers below its taps, short of any
# clock gate.
proc tree_nets {net} {
    set found [list $net]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

set trunk_tree {}
foreach node $trunk_nodes {
    lappend trunk_tree {*}[tree_nets [lindex $node 0]]
}
set trunk_tree [lsort -unique $trunk_tree]

set branches {}
set index 0
foreach name [lsort -unique [lmap entry $macro_pins {[[lindex $entry 0] getInst] getName}]] {
    set pins {}
    foreach entry $macro_pins {
        lassign $entry pin net
        if {[[$pin getInst] getName] eq $name} {
            lappend pins $pin
            set home $net
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found x y

    # Candidates are the nets of the macro's tree whose drivers lie within
    # reach of it, and for the trunk also the nodes nearest to it, one at
    # each depth. Each must be able to take another load. The branch starts
    # on the tap nearest to the macro, or on the gate's own net.
    if {$home eq $core_net} {
        set tree $trunk_tree
        set nearest [dict create]
        foreach node $trunk_nodes {
            lassign $node net node_x depth
            if {[llength [$net getITerms]] < 8 && (![dict exists $nearest $depth] || abs($node_x - $x) < [lindex [dict get $nearest $depth] 1])} {
                dict set nearest $depth [list $net [expr {abs($node_x - $x)}]]
            }
        }
        set candidates [lmap {depth node} $nearest {lindex $node 0}]
        set start [lindex [lsort -integer -index 1 [lmap tap $taps {list [lindex $tap 2] \
            [expr {abs(([lindex $tap 0] + [lindex $tap 1]) / 2 - $x)}]}]] 0 0]
    } else {
        # A macro behind a split gate takes the part whose gate is nearest.
        if {[dict exists $::gate_parts $home]} {
            set home [lindex [lsort -integer -index 1 [lmap part [dict get $::gate_parts $home] {
                lassign [[driver_inst $part] getLocation] gate_x gate_y
                list $part [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            }]] 0 0]
        }
        set tree [tree_nets $home]
        set candidates [list $home]
        set start $home
    }
    foreach net $tree {
        set driver [$block findInst [file dirname [driver_pin $net]]]
        lassign [$driver getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach && [llength [$net getITerms]] < 8} {
            lappend candidates $net
        }
    }

    set stage_y [expr {$y + ($trunk_y > $y ? 15 : -15) * $dbu}]
    set stages {}
    set net $start
    foreach stage {1 2 3 4} {
        set net [add_buffer clk_core_macro${index}_delay$stage sg13g2_buf_2 $x $stage_y $net]
        lappend stages [$block findInst clk_core_macro${index}_delay$stage]
    }
    set output [add_buffer clk_core_macro$index sg13g2_buf_8 $x $stage_y $net]
    foreach pin $pins {
        $pin connect $output
    }
    lappend branches [list $name/A_CLK {*}$stages [lsort -unique $candidates]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk_core slow]
set target [expr {$register_latency - $early_target}]

# The branch's own delay is measured once. Each macro then moves to the
# candidate that brings it latest while still at or ahead of the target, or
# to the earliest one. The delay stages trim the rest, one after the other,
# each of their sizes tried on every branch at once.
foreach branch $branches {
    lassign $branch pin first second third fourth candidates
    set input [$first findITerm A]
    set branch_delay [expr {[pin_latency $pin slow] - [pin_latency [driver_pin [$input getNet]] slow]}]
    set arrivals [lsort -real -index 1 [lmap net $candidates {list $net [expr {[pin_latency [driver_pin $net] slow] + $branch_delay}]}]]
    set chosen [lindex $arrivals 0 0]
    foreach arrival $arrivals {
        if {[lindex $arrival 1] <= $target} {
            set chosen [lindex $arrival 0]
        }
    }
    $input disconnect
    $input connect $chosen
}

# The registers' mean arrival moves once the branches leave the taps, by
# 56 ps on the last full run, so the target is measured again. Held at its
# first value, every lead came out short of 0.6 ns by that much, and four
# branches ended below 0.5 ns.
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk_core slow] - $early_target}]

# A branch that is still behind the target on its earliest source loses
# stages from its end, one at a time, until it is ahead. Four stages of
# sg13g2_buf_2 take about 0.4 ns, and on a shorter register tree five macros
# led by only 0.45 to 0.48 ns with all of them. One stage always stays, for
# the sizing below to trim: without its last stage, a macro can go from
# behind the target to past the window's far end.
estimate_parasitics -placement
set trimmed {}
foreach branch $branches {
    set pin [lindex $branch 0]
    set stages [lrange $branch 1 4]
    while {[llength $stages] > 1 && [pin_latency $pin slow] > $target} {
        remove_stage [lindex $stages end]
        set stages [lrange $stages 0 end-1]
        estimate_parasitics -placement
    }
    lappend trimmed [list $pin $stages]
}

# Four stages reach about 1.9 ns beyond the branch's own delay, since with two
# the nearest sources left four banks 0.9 to 1.0 ns early after balancing.
# Stages are sized in order and only ever add delay, so each stage but a
# branch's last takes the largest size that keeps the macro at or ahead of
# the target, and the last takes the size nearest to it. Sized to the
# nearest at every stage, the output buffer's branch, which starts 0.96 ns
# early on its clock gate's net, took the largest delay cell first and
# ended at 0.452 ns.
proc stage_arrivals {picks} {
    set arrivals [dict create]
    foreach master {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        foreach {pin inst} $picks {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        foreach {pin inst} $picks {
            dict lappend arrivals $pin [list $master [pin_latency $pin slow]]
        }
    }
    return $arrivals
}

proc nearest_master {options target} {
    lindex [lsort -real -index 1 [lmap option $options {list [lindex $option 0] [expr {abs([lindex $option 1] - $target)}]}]] 0 0
}

foreach stage {0 1 2 3} {
    set picks {}
    foreach branch $trimmed {
        lassign $branch pin stages
        if {$stage < [llength $stages]} {
            lappend picks $pin [lindex $stages $stage]
        }
    }
    set arrivals [stage_arrivals $picks]
    foreach branch $trimmed {
        lassign $branch pin stages
        if {$stage >= [llength $stages]} continue
        set options [lsort -real -index 1 [dict get $arrivals $pin]]
        if {$stage == [llength $stages] - 1} {
            set master [nearest_master $options $target]
        } else {
            set master [lindex $options 0 0]
            foreach option $options {
                if {[lindex $option 1] <= $target} {
                    set master [lindex $option 0]
                }
            }
        }
        [lindex $stages $stage] swapMaster [[ord::get_db] findMaster $master]
    }
}

# Legalizing the resized stages, and later the repairs round them, moved
# them enough to take one queue bank from 0.573 to 0.419 ns early. Each
# branch's last stage is therefore sized again on the legal placement, and
# the stages and the buffer at the pins are then held where they are.
detailed_placement
set picks {}
foreach branch $trimmed {
    lassign $branch pin stages
    if {[llength $stages]} {
        lappend picks $pin [lindex $stages end]
    }
}
set arrivals [stage_arrivals $picks]
foreach {pin inst} $picks {
    $inst swapMaster [[ord::get_db] findMaster [nearest_master [dict get $arrivals $pin] $target]]
}
detailed_placement
for {set index 0} {$index < [llength $trimmed]} {incr index} {
    [$block findInst clk_core_macro$index] setPlacementStatus FIRM
    foreach inst [lindex $trimmed $index 1] {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# timing repair
# The constraints are read again now that the tree is complete, so that the
# port budgets count from the registers' mean arrival.
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# record
set lines {}
set register_latency [mean_clock_arrival clk_core slow]
set fast_latency [mean_clock_arrival clk_core fast]
foreach clock {clk_core clk_reg tck} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set times [lmap {pin corners} $pins {expr {1e9 * [dict get $corners $corner]}}]
        if {![llength $times]} continue
        lappend lines [format "%-8s %-4s register latency min %.3f mean %.3f max %.3f ns (%d registers)" $clock $corner \
            [tcl::mathfunc::min {*}$times] [expr {1e9 * [dict get $means $corner]}] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
}
foreach branch $trimmed {
    lassign $branch pin stages
    set masters [lmap stage $stages {[$stage getMaster] getName}]
    lappend lines [format "macro clock early %.3f ns slow, %.3f ns fast: %s (stages %s)" \
        [expr {$register_latency - [pin_latency $pin slow]}] \
        [expr {$fast_latency - [pin_latency $pin fast]}] [file dirname $pin] [expr {[llength $masters] ? [join $masters {, }] : "none"}]]
}
report_cts
write_stage_report cts $lines

write_db $build_dir/cts.odb
