source flow/common.tcl
source flow/routing.tcl
source flow/report.tcl

read_design $build_dir/route_global.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_resources
file mkdir $build_dir/reports

# The global route's overflow is carried into this stage's summary.
set channel [open $build_dir/reports/route_global.txt]
regexp -line {global route overflow (\d+)} [read $channel] line overflow
close $channel

# fill
# Plain fill cells only, since decap breaks Metal1 spacing in this kit. They
# go in before detailed routing, so that the router sees every cell that the
# layout will hold.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
# The router keeps to the layers of the global route, up to TopMetal1. Its
# number of search and repair passes, and the rounds of antenna repair, can
# be lowered for a trial route.
set iterations [expr {[info exists ::env(DROUTE_ITERATIONS)] ? $::env(DROUTE_ITERATIONS) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -verbose 1 -droute_end_iter $iterations]
set violations [detailed_route_counted {*}$route_args]

# A diode needs room, so the fill makes way for each round of antenna repair
# and goes back before the nets are routed again. Each reroute breaks the
# rule on some other long nets, so rounds go on while they reduce the count.
set round 0
set antennas [check_antennas]
while {$round < $antenna_rounds && $antennas > 0} {
    remove_fillers
    hold_macro_outputs 0
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    hold_macro_outputs 1
    filler_placement $fill_cells
    global_connect
    set violations [detailed_route_counted {*}$route_args]
    incr round
    set previous $antennas
    set antennas [check_antennas]
    puts "route: antenna round $round, $previous nets before and $antennas after"
    if {$antennas >= $previous} {
        break
    }
}

# record
set antennas [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
estimate_parasitics -global_routing
report_design_area
write_stage_report route [list "global route overflow $overflow" \
    "router violations $violations" "antenna violations $antennas"]

write_db $build_dir/route.odb
