set check power_ratio
source scripts/typical.tcl

set workload [activity_of workload]
set virus [activity_of power_virus]
if {[dict get $workload design] ne [dict get $virus design]} {
    fail "the runs were simulated on different databases"
}
read_typical [dict get $workload design]

# power of each run at the typical corner
foreach test {workload power_virus} activity [list $workload $virus] {
    lassign [set_activity $activity] share levelled
    if {$share < 0.95} {
        fail [format "the $test run gives activity to %.1f%% of the pins, 95%% needed" [expr {100.0 * $share}]]
    }
    set power($test) [expr {1e3 * [total_power]}]
    puts [format "%s: %.2f mW from %.0f to %.0f ns, %.1f%% of the pins annotated, %d at a known level" $test \
        $power($test) [dict get $activity from] [dict get $activity to] [expr {100.0 * $share}] $levelled]
}
if {$power(workload) <= 0.0} {
    fail "the workload draws no power"
}

set ratio [expr {$power(power_virus) / $power(workload)}]
set verdict [expr {$ratio >= 1.3 ? "PASS" : "FAIL"}]
puts [format "%s power_ratio: %.2f (power virus %.2f mW over workload %.2f mW, at least 1.3), %s" \
    $verdict $ratio $power(power_virus) $power(workload) [file tail [dict get $workload design]]]
exit [expr {$verdict ne "PASS"}]
