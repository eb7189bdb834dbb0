set check ir_drop
source scripts/typical.tcl

set limit_mv 24.0
set scale 1.25
set runs {workload power_virus mbist}
foreach test $runs {
    set activity($test) [activity_of $test]
    if {[dict get $activity($test) design] ne [dict get $activity(workload) design]} {
        fail "the runs were simulated on different databases"
    }
}
read_typical [dict get $activity(workload) design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# taps, each on a TopMetal1 strap of its own rail
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/eqp.impl.toml"}]
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    sources = tomllib.load(handle).get("power", {}).get("sources", {})
for net, taps in sources.items():
    for tap in taps:
        print(net, *tap)
}
if {[catch {exec python3 -c $reader $sources} taps]} {
    fail "$sources cannot be read: $taps"
}
set folder $checks_dir/ir_drop
file mkdir $folder
foreach net {VDD VSS} {
    set lines {}
    foreach tap [split $taps \n] {
        lassign $tap name layer x y
        if {$name ne $net} continue
        if {$layer ne "TopMetal1" || ![string is double -strict $x] || ![string is double -strict $y]} {
            fail "$sources gives $net a tap that is not a TopMetal1 point: $tap"
        }
        set on_rail 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                    && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
                    && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
                    set on_rail 1
                }
            }
        }
        if {!$on_rail} {
            fail "the $net tap at ($x, $y) lies on no $layer shape of $net"
        }
        lappend lines [format "%.3f,%.3f,10.0,%.2f" $x $y [expr {$net eq "VDD" ? 1.2 : 0.0}]]
    }
    if {[llength $lines] != 5} {
        fail "$sources gives $net [llength $lines] taps, where the chip has five a rail"
    }
    set channel [open $folder/$net.vsrc w]
    puts $channel [join $lines \n]
    close $channel
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Reads a solved voltage file and gives the worst drop (or rise on VSS) in
# volts at a cell's supply pin, with its place and instance. Fill cells lie
# everywhere and tell nothing of the logic, so they are passed over.
proc worst_point {file net} {
    set channel [open $file]
    gets $channel
    set worst {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {[string match FILLER_* $instance] || [string match *_fill_* $instance]} continue
        set drop [expr {$net eq "VDD" ? 1.2 - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $instance $layer]
        }
    }
    close $channel
    return $worst
}

# The current of a tap is the sum of the currents in the grid resistors that
# leave its TopMetal1 nodes, which lie within the 10 um square of the source.
proc tap_currents {file points} {
    set currents [lrepeat [llength $points] 0.0]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[string first TopMetal1 $line] < 0} continue
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        set index 0
        foreach point $points {
            lassign $point x y
            set inside0 [expr {$layer0 eq "TopMetal1" && abs($x0 - $x) <= 5.0 && abs($y0 - $y) <= 5.0}]
            set inside1 [expr {$layer1 eq "TopMetal1" && abs($x1 - $x) <= 5.0 && abs($y1 - $y) <= 5.0}]
            if {$inside0 != $inside1} {
                lset currents $index [expr {[lindex $currents $index] + $current}]
            }
            incr index
        }
    }
    close $channel
    return $currents
}

# static drop is linear in the current, so the drop at 1.25 times the power is
# the solved drop scaled by 1.25
set worst 0.0
set failures {}
set results [open $folder/results.csv w]
puts $results "run,net,power_mw,drop_mv,worst_cell_drop_mv,x_um,y_um,instance"
set tap_table [open $folder/taps.csv w]
puts $tap_table "run,net,x_um,y_um,current_ma"
foreach test $runs {
    lassign [set_activity $activity($test)] share
    if {$share < 0.95} {
        fail [format "the $test run gives activity to %.1f%% of the pins, 95%% needed" [expr {100.0 * $share}]]
    }
    set power [expr {1e3 * [total_power]}]
    set drops {}
    set places {}
    foreach net {VDD VSS} {
        set voltages $folder/${test}_$net.voltage
        set resistors $folder/${test}_$net.current
        utl::teeStringBegin
        set failed [catch {analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $voltages \
            -enable_em -em_outfile $resistors} message]
        set report [utl::teeStringEnd]
        if {$failed || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]} {
            fail "analyze_power_grid on $net for the $test run: $message"
        }
        set scaled [expr {$scale * 1e3 * $drop}]
        set worst [expr {max($worst, $scaled)}]
        if {$scaled > $limit_mv} {
            lappend failures [format "%s %s %.1f mV" $test $net $scaled]
        }
        lappend drops [format "%s %.1f mV" $net $scaled]

        # where the drop is worst, and what each tap carries
        lassign [worst_point $voltages $net] cell_drop x y instance layer
        lappend places [format "%s %.1f mV at (%.1f, %.1f) um, %s" $net [expr {$scale * 1e3 * $cell_drop}] $x $y $instance]
        puts $results [format "%s,%s,%.2f,%.2f,%.2f,%.1f,%.1f,%s" $test $net $power $scaled \
            [expr {$scale * 1e3 * $cell_drop}] $x $y $instance]
        set points {}
        foreach line [split [exec cat $folder/$net.vsrc] \n] {
            lappend points [lrange [split $line ,] 0 1]
        }
        set currents [tap_currents $resistors $points]
        set taps [lmap point $points current $currents {format "%.0f %.1f" [lindex $point 0] [expr {1e3 * $current}]}]
        foreach point $points current $currents {
            puts $tap_table [format "%s,%s,%s,%s,%.2f" $test $net {*}$point [expr {1e3 * $current}]]
        }
        puts [format "%s %s taps (x um, mA at the run's power): %s, sum %.1f mA, power over supply %.1f mA" $test $net \
            [join $taps {, }] [expr {1e3 * [tcl::mathop::+ {*}$currents]}] [expr {$power / 1.2}]]
    }
    puts [format "%s: %.2f mW, at 1.25 times %s" $test $power [join $drops {, }]]
    puts [format "%s worst cells at 1.25 times: %s" $test [join $places {; }]]
}

close $results
close $tap_table

# drop map of the power-virus run
set map $folder/power_virus_drop.png
if {[catch {exec python3 scripts/drop_map.py $folder/power_virus_VDD.voltage $folder/power_virus_VSS.voltage \
        $folder/VDD.vsrc $folder/VSS.vsrc $scale $map} message]} {
    fail "no drop map: $message"
}
puts "drop map of the power-virus run at 1.25 times: $map"

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s ir_drop: worst %.1f mV at 1.25 times each run's power, %.0f mV a rail allowed%s (%s)" $verdict $worst \
    $limit_mv [expr {[llength $failures] ? ", over on [join $failures {, }]" : ""}] [file tail [dict get $activity(workload) design]]]
exit [expr {$verdict ne "PASS"}]
