# Clock moves of the ECO that the macro clock trim (macro_clocks.tcl) cannot
# make: a clock gate of a macro's own, and the balance of the register
# port's tree. Both run before the trim, on the design as loaded, and return
# the nets that they changed.

# late rising arrival of one clock at the slow corner of the functional
# mode, in ns
proc slow_clock_arrival {pin clock} {
    set arrival ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\d+ slow \\S+ $clock " [$path tag]]} {
                set arrival [expr {1e9 * [$path arrival]}]
            }
        }
        $paths finish
    }
    return $arrival
}

proc is_clock_gate {inst} {
    regexp {_(slgcp|lgcp)_} [[$inst getMaster] getName]
}

# macro gate copies
# A macro behind a clock gate hangs its branch on the gate's output, which
# also drives the gate's own leaf buffers. Once the trim has removed every
# delay stage of such a branch, the gate's loaded output is the earliest
# source that it can reach, which can leave the macro less early than the
# window asks. A macro behind a gate and ahead of the registers' mean by less
# than the window's low end gets a copy of its gate, on the same clock and
# enable nets, which drives its branch alone; the trim then removes or adds
# stages as the copy leaves it.
proc macros_to_copy {} {
    lassign $::macro_early_window low high
    set block [ord::get_db_block]
    sta::find_timing
    set mean [mean_register_arrival [core_register_pins]]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort $names] {
        set macro [$block findInst $name]
        lassign [macro_branch $macro] buffer stages source
        set driver [net_driver $source]
        if {$driver eq "" || ![is_clock_gate [$driver getInst]]} continue
        if {[$block findInst "[[$driver getInst] getName]_macro"] ne "NULL"} continue
        set early [macro_early $macro $mean]
        if {$early < $low} {
            lappend found [list $macro $early]
        }
    }
    return $found
}

proc copy_macro_gate {macro early} {
    set block [ord::get_db_block]
    lassign [macro_branch $macro] buffer stages source
    set gate [[net_driver $source] getInst]
    set name "[$gate getName]_macro"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set nets {}
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            lappend nets [$pin getNet]
        }
    }
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    set input [[lindex [concat $stages [list $buffer]] 0] findITerm A]
    $input disconnect
    $input connect $output
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend nets $source $output
    estimate_nets $nets

    # The copy's lighter load alone gains the macro little, so the copy
    # takes its clock from the buffer net up the tree whose earlier arrival
    # brings the macro nearest to the target, among those within reach of
    # the gate that can take another load.
    set clock_pin [$copy findITerm CLK]
    set clock_net [$clock_pin getNet]
    sta::find_timing
    set mean [mean_register_arrival [core_register_pins]]
    set on_gate_net [macro_early $macro $mean]
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    lassign [$gate getLocation] gate_x gate_y
    set chosen $clock_net
    set predicted $on_gate_net
    set net $clock_net
    for {set level 0} {$level < 4} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match *_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[net_driver $net] eq ""} break
        lassign [[[net_driver $net] getInst] getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach || [llength [$net getITerms]] >= 8} continue
        set trial [expr {$on_gate_net + [driver_arrival $clock_net] - [driver_arrival $net]}]
        if {abs($trial - $::macro_early_target) < abs($predicted - $::macro_early_target)} {
            set chosen $net
            set predicted $trial
        }
    }
    if {$chosen ne $clock_net} {
        $clock_pin disconnect
        $clock_pin connect $chosen
        lappend nets $chosen
        estimate_nets [list $clock_net $chosen]
    }
    puts [format "macro gate copy: %s for %s, %.3f ns early on its gate, %.3f ns on its own gate on %s, %.3f ns on %s" \
        $name [$macro getName] $early $on_gate_net [$clock_net getName] [macro_early $macro $mean] [$chosen getName]]
    list $copy $nets
}

# register port clock balance
# The register port's tree has a branch of ungated registers (its request,
# ready and acknowledge flags and its synchronizers) beside branches behind
# its clock gates, whose gate and extra buffer level clock them later. An
# early ungated branch puts the port's registers ahead of the core
# registers' mean, which in memory BIST can pass the 0.5 ns that sign-off
# allows. A first-level branch of the port's tree whose registers arrive
# more than 0.15 ns before the port's mean on clk_reg at the slow corner gets
# a delay cell in front of its buffer, of the size that brings their mean
# nearest to the port's.
set port_balance_threshold 0.15
set port_balance_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# register clock pins below a net, through buffers, delay cells and gates
proc port_register_pins {net registers} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set name "[$inst getName]/[[$pin getMTerm] getName]"
        if {[dict exists $registers $name]} {
            lappend found [sta::find_pin [dict get $registers $name]]
        } elseif {[regexp {_(buf|dlygate4sd\d|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[port_register_pins [$output getNet] $registers]
                }
            }
        }
    }
    return $found
}

proc mean_clock_pin_arrival {pins clock} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_clock_arrival $pin $clock]}]
    }
    expr {$sum / [llength $pins]}
}

# first-level branches of the port's tree that are early: buffer, register
# pins, and the port's mean
proc port_branches_to_balance {} {
    set block [ord::get_db_block]
    set root [[[$block findInst u_reg_clock_mux.u_mux] findITerm X] getNet]
    set registers [dict create]
    foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        dict set registers "[[$term getInst] getName]/[[$term getMTerm] getName]" [get_full_name $pin]
    }
    sta::find_timing
    set branches {}
    set all {}
    foreach pin [$root getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} continue
        set pins [port_register_pins [[$inst findITerm X] getNet] $registers]
        if {[llength $pins]} {
            lappend branches [list $inst $pins]
            lappend all {*}$pins
        }
    }
    if {![llength $all]} {
        error "register port clock balance: no registers below [$root getName]"
    }
    set port_mean [mean_clock_pin_arrival $all clk_reg]
    set early {}
    foreach branch $branches {
        lassign $branch buffer pins
        set mean [mean_clock_pin_arrival $pins clk_reg]
        puts [format "register port clock: branch %s, %d registers at %.3f ns against the port's %.3f ns" \
            [$buffer getName] [llength $pins] $mean $port_mean]
        if {$mean < $port_mean - $::port_balance_threshold} {
            lappend early [list $buffer $pins $port_mean]
        }
    }
    return $early
}

proc delay_port_branch {stage branch} {
    lassign $branch buffer pins port_mean
    set block [ord::get_db_block]
    set root [[$buffer findITerm A] getNet]
    set index 0
    while {[$block findInst ${stage}_port_clock$index] ne "NULL"} {
        incr index
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::port_balance_masters 0]] ${stage}_port_clock$index]
    $cell setLocation {*}[$buffer getLocation]
    $cell setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input disconnect
    [$cell findITerm A] connect $root
    set output [odb::dbNet_create $block [$cell getName]_net]
    $output setSigType CLOCK
    [$cell findITerm X] connect $output
    $input connect $output
    estimate_nets [list $root $output]
    set trials {}
    foreach name $::port_balance_masters {
        $cell swapMaster [[ord::get_db] findMaster $name]
        sta::find_timing
        set trial [mean_clock_pin_arrival $pins clk_reg]
        lappend trials [list $name [expr {abs($trial - $port_mean)}] $trial]
    }
    lassign [lindex [lsort -real -index 1 $trials] 0] name error trial
    $cell swapMaster [[ord::get_db] findMaster $name]
    puts [format "register port clock: %s (%s) before %s, %.3f ns predicted" [$cell getName] $name [$buffer getName] $trial]
    list $cell [list $root $output]
}

# Both moves are measured on the design as loaded. Any that is needed runs
# on a whole-design estimate under the extraction, since the estimator takes
# single nets only after one (see read_extraction); its cells are legalized
# and the extraction is read again with estimates of the changed nets, which
# are returned.
proc eco_clock_moves {input stage} {
    set macros [macros_to_copy]
    set branches [port_branches_to_balance]
    if {![llength $macros] && ![llength $branches]} {
        return {}
    }
    read_extraction $input {}
    set cells {}
    set nets {}
    foreach entry $macros {
        lassign [copy_macro_gate {*}$entry] cell changed
        lappend cells $cell
        lappend nets {*}$changed
    }
    foreach branch $branches {
        lassign [delay_port_branch $stage $branch] cell changed
        lappend cells $cell
        lappend nets {*}$changed
    }
    legalize_cells $cells
    set nets [lsort -unique $nets]
    set ::clock_move_nets [lmap net $nets {$net getName}]
    read_extraction $input $nets
    return $nets
}

# The trim reads the input's extraction again over a whole-design estimate
# whenever it works, which would leave the moved nets with the extraction of
# their old pins and the trim with a wrong arrival for the moved macro.
# Every such read therefore estimates the moved nets again.
set clock_move_nets {}
rename read_extraction read_input_extraction
proc read_extraction {input nets} {
    set block [ord::get_db_block]
    foreach name $::clock_move_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    read_input_extraction $input [lsort -unique $nets]
}
