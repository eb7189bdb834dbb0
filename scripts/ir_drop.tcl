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

# static drop is linear in the current, so the drop at 1.25 times the power is
# the solved drop scaled by 1.25
set worst 0.0
set failures {}
foreach test $runs {
    lassign [set_activity $activity($test)] share
    if {$share < 0.95} {
        fail [format "the $test run gives activity to %.1f%% of the pins, 95%% needed" [expr {100.0 * $share}]]
    }
    set power [expr {1e3 * [total_power]}]
    set drops {}
    foreach net {VDD VSS} {
        utl::teeStringBegin
        set failed [catch {analyze_power_grid -net $net -vsrc $folder/$net.vsrc} message]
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
    }
    puts [format "%s: %.2f mW, at 1.25 times %s" $test $power [join $drops {, }]]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s ir_drop: worst %.1f mV at 1.25 times each run's power, %.0f mV a rail allowed%s (%s)" $verdict $worst \
    $limit_mv [expr {[llength $failures] ? ", over on [join $failures {, }]" : ""}] [file tail [dict get $activity(workload) design]]]
exit [expr {$verdict ne "PASS"}]
