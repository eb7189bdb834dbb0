source flow/common.tcl

read_design $::env(DESIGN_DB)
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# scan inputs and output ports that a net reaches across repair buffers and
# hold delay cells
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "SCD"} {
                lappend found [list flop [$pin getInst]]
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend found [list port [$term getName]]
            }
        }
    }
    return $found
}

# chain lengths and order
set lines {}
set order {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    set net [$term getNet]
    set length 0
    while {1} {
        set ends {}
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                lappend ends $object
            } else {
                lappend next $object
            }
        }
        if {"scan_out\[$chain\]" in $ends} {
            break
        }
        if {[llength $next] != 1} {
            error "chain $chain reaches [llength $next] scan inputs and no scan_out\[$chain\] after $length flip-flops"
        }
        set flop [lindex $next 0]
        if {[dict exists $visited $flop]} {
            error "[plain_name $flop] is reached twice, from chains [dict get $visited $flop] and $chain"
        }
        dict set visited $flop $chain
        lappend order "chain $chain [plain_name $flop] [[$flop getMaster] getName]"
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "chain $chain ends at the unconnected output of [plain_name $flop]"
        }
    }
    lappend lines "chain $chain length $length"
}

set channel [open $::env(SCAN_CHAINS) w]
puts $channel [join $lines \n]
close $channel

# The hand-off's test view reads the order, and the shift check the netlist.
if {[info exists ::env(SCAN_ORDER)]} {
    set channel [open $::env(SCAN_ORDER) w]
    puts $channel [join $order \n]
    close $channel
}
if {[info exists ::env(NETLIST)]} {
    write_verilog $::env(NETLIST)
}
