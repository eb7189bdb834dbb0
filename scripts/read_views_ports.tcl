# ports whose timing the block's models must reproduce, with their clocks
set compared_inputs {
    s_axis_tvalid clk_core
    s_axis_tdata[0] clk_core
    m_axis_tready clk_core
    reg_req clk_reg
    reg_wdata[0] clk_reg
    tdi tck
}
set compared_outputs {
    s_axis_tready clk_core
    m_axis_tvalid clk_core
    m_axis_tdata[0] clk_core
    reg_ack clk_reg
    reg_rdata[0] clk_reg
    tdo tck
}

# Reads a mode's hand-off constraints with or without the commands named,
# joining the lines that write_sdc continues.
proc read_sdc_part {sdc part commands folder} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set kept {}
    foreach line [split $text \n] {
        set named [expr {[lindex [split [string trim $line]] 0] in $commands}]
        if {$named == ($part eq "with")} {
            lappend kept $line
        }
    }
    set filtered $folder/[file rootname [file tail $sdc]]_${part}_[join $commands _].sdc
    set channel [open $filtered w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $filtered
}

# The compared ports get zero delays against their clocks at the block's
# pins, with no driver, and the outputs a load on the models' table index,
# so that both sides give the block's own delay from and to its pins.
proc set_port_comparison_constraints {} {
    foreach {port clock} $::compared_inputs {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $::compared_outputs {
        set_output_delay 0.0 -clock $clock [get_ports $port]
        set_load 0.0234 [get_ports $port]
    }
}

# Setup and hold slack of each compared port, as lines of text.
proc port_timing {scene} {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set lines {}
    foreach {port clock} [concat $::compared_inputs $::compared_outputs] {
        set direction [expr {[dict exists $::compared_inputs $port] ? "-from" : "-to"}]
        set figures {}
        foreach {check delay} {setup max hold min} {
            set path [find_timing_paths $direction [get_ports $port] -path_delay $delay {*}$scenes]
            if {$path eq ""} {
                lappend figures $check none
            } else {
                lappend figures $check [format %.3f [get_property $path slack]]
            }
        }
        lappend lines "$scene $port [join $figures { }]"
    }
    return $lines
}
