source flow/common.tcl

set output_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/wire_rc"}]
set parasitics $::env(PARASITICS)
set tag $::env(TAG)
file mkdir $output_dir

read_design $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
set slow [sta::find_scene slow]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

proc find_pin_or_port {name} {
    if {[string first / $name] < 0} {
        return [get_ports [string map {[ \\[ ] \\]} $name]]
    }
    return [sta::find_pin $name]
}

# The worst path to each endpoint, with its data arrival, required time,
# launch point arrival and the sum of its wire delays.
proc path_summary {path_end} {
    set points [get_property $path_end points]
    set wire 0.0
    set previous {}
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set previous_inst [file dirname $previous_pin]
            if {[string first / $previous_pin] < 0 || $previous_inst ne [file dirname $pin]} {
                set wire [expr {$wire + $arrival - $previous_arrival}]
            }
        }
        set previous [list $pin $arrival]
    }
    set first [lindex $points 0]
    set last [lindex $points end]
    set slack [get_property $path_end slack]
    set arrival [get_property $last arrival]
    format "%s %s %.4f %.4f %.4f %.4f %.4f %d" \
        [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] \
        $slack $arrival [expr {$arrival + $slack}] [get_property $first arrival] $wire [llength $points]
}

proc edge_delay {driver load} {
    set edges [get_timing_edges -from $driver -to $load]
    if {![llength $edges]} {
        return NA
    }
    set delay 0.0
    foreach edge $edges {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value] && $value > $delay} {
                set delay $value
            }
        }
    }
    return $delay
}

# parasitics
# Probes give one layer a unit capacitance and resistance, and every other
# layer and via next to none, so that each net's estimated wire capacitance
# reads as its length on that layer and its resistance as that length or its
# cut count.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias {Via1 Via2 Via3 Via4 TopVia1}
switch $parasitics {
    extracted {
        read_spef -corner slow $::env(SPEF)
    }
    placement -
    global_routing {
        if {$::env(RC) eq "calibrated"} {
            source flow/wire_rc.tcl
            set_wire_parasitics
        }
        estimate_parasitics -$parasitics -spef_file $output_dir/$tag.spef
    }
    probe {
        foreach probe [concat $layers $vias] {
            foreach layer $layers {
                set value [expr {$layer eq $probe ? 1.0 : 1e-9}]
                set_layer_rc -layer $layer -capacitance $value -resistance $value
            }
            foreach via $vias {
                set_layer_rc -via $via -resistance [expr {$via eq $probe ? 1.0 : 1e-9}]
            }
            estimate_parasitics -global_routing -spef_file $output_dir/probe_$probe.spef
            file delete $output_dir/probe_${probe}_fast.spef
        }
        exit
    }
}

# net and path selection
# The extracted session chooses the nets: those on the worst paths of the
# slow corner, and the signal and clock nets whose pins span the most.
# The estimated sessions measure the same nets, pairs and endpoints.
if {$parasitics eq "extracted"} {
    set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 300}]
    set path_ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]
    set path_ends [lrange $path_ends 0 [expr {$path_count - 1}]]

    array set net_slack {}
    set endpoints {}
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![info exists net_slack($net)]} {
                set net_slack($net) $slack
            }
        }
    }

    set signal_lengths {}
    set clock_lengths {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        set name [get_full_name [sta::find_net [$net getName]]]
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_lengths [list $name $length]
        } else {
            lappend signal_lengths [list $name $length]
        }
    }
    set long_count [expr {[info exists ::env(LONG_NETS)] ? $::env(LONG_NETS) : 300}]
    set signal_lengths [lrange [lsort -real -decreasing -index 1 $signal_lengths] 0 [expr {$long_count - 1}]]
    set clock_lengths [lrange [lsort -real -decreasing -index 1 $clock_lengths] 0 [expr {$long_count - 1}]]

    set net_lines {}
    foreach net [array names net_slack] {
        lappend net_lines "$net path $net_slack($net)"
    }
    foreach item $signal_lengths {
        lassign $item net length
        if {![info exists net_slack($net)]} {
            lappend net_lines "$net long NA"
        }
    }
    foreach item $clock_lengths {
        lappend net_lines "[lindex $item 0] clock NA"
    }
    write_lines $output_dir/nets.txt $net_lines
    write_lines $output_dir/endpoints.txt $endpoints

    set pair_lines {}
    foreach line $net_lines {
        set net [sta::find_net [lindex $line 0]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        foreach driver $drivers {
            foreach load $loads {
                lappend pair_lines "[lindex $line 0] [get_full_name $driver] [get_full_name $load]"
            }
        }
    }
    write_lines $output_dir/pairs.txt $pair_lines
}

# wire delays
set delay_lines {}
foreach line [read_lines $output_dir/pairs.txt] {
    lassign $line net driver load
    lappend delay_lines "$net $driver $load [edge_delay [sta::find_pin $driver] [sta::find_pin $load]]"
}
write_lines $output_dir/${tag}_delays.txt $delay_lines

# paths
set path_lines {}
foreach endpoint [read_lines $output_dir/endpoints.txt] {
    set path_end [find_timing_paths -path_delay max -scenes slow -to [find_pin_or_port $endpoint]]
    lappend path_lines [path_summary $path_end]
}
write_lines $output_dir/${tag}_paths.txt $path_lines

# totals
set wns [expr {1e9 * [sta::worst_slack_scene $slow max]}]
set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]
set failing [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
write_lines $output_dir/${tag}_summary.txt [list "wns $wns" "tns $tns" "failing $failing"]
puts "$tag: slow setup $wns ns, tns $tns ns, $failing failing endpoints"
