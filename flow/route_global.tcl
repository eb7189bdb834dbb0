source flow/common.tcl
source flow/routing.tcl
source flow/report.tcl

read_design $build_dir/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_flow_slew_limit
set_routing_resources
file mkdir $build_dir/reports

# global route
# Overflow that is left after the router's rounds goes on to detailed
# routing, which reports what it cannot clear as violations.
pin_access
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build_dir/reports/route_congestion.rpt
set overflow [routed_overflow [utl::teeStringEnd]]
estimate_parasitics -global_routing

# repair with routed wires
# Each repair is followed by legalization and an incremental route of the
# nets that it changed. Hold is not repaired here: after the tree it was met
# with margin, and on the trial's global route its repair took 40 minutes for
# 1,810 endpoints, mostly scan inputs whose hold moves again once the wires
# are extracted. The ECO repairs hold on the extracted routing.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 3
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The incremental route after setup repair detours some nets round congested
# tiles. On the first full pass two single-sink nets 150 um long came back
# with 0.26 pF and a 7 ns slew, and the worst path went from -1.54 to
# -3.04 ns. Slew and capacitance are therefore repaired once more.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The repairs' incremental routes leave overflow. The whole design is routed
# again with up to 100 rounds against congestion, which clears it in minutes.
# Without priority for the critical nets, that route detours them and costs
# nanoseconds on the worst paths. The worst 30% of nets by slack keep
# priority, and slew, capacitance and setup are repaired once more on the
# new route.
global_route -verbose -allow_congestion -congestion_iterations 100 -critical_nets_percentage 30 \
    -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 2
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set overflow [routed_overflow [utl::teeStringEnd]]

# antennas
# Diodes go in on the global route, before any wire is laid: there the repair
# clears hundreds of nets in a few rounds and about a minute, where a round
# after the detailed route sets the router back tens of thousands of
# violations. Without -allow_congestion it spends most of an hour in
# congestion passes.
hold_macro_outputs 0
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30 -allow_congestion
hold_macro_outputs 1
set antennas [check_antennas]
check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay min -format end -group_path_count 5
write_stage_report route_global [list "global route overflow $overflow" "antenna violations $antennas"]
write_db $build_dir/route_global.odb

