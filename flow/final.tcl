source flow/common.tcl
source flow/report.tcl

read_design $build_dir/route.odb
set ::clock_tree_built 1
read_flow_constraints
file mkdir $build_dir/reports

# fill
# Gaps that a late repair left are filled too. Fill is plain, with no decap.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# final checks
set problems {}
if {[catch {check_placement -verbose}]} {
    lappend problems "placement is not legal"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "$net: $message"
    }
}
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
if {$antennas > 0} {
    lappend problems "$antennas nets break the antenna rules"
}
if {![design_is_routed]} {
    lappend problems "the design has unrouted nets"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend problems "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
    }
}

# database, DEF and netlist
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_masters $build_dir/final.v

# parasitics
read_extracted_parasitics final

# record
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Problems are recorded and the flow goes on, so that sign-off judges the
# layout and lists every miss.
write_stage_report final [concat [list "antenna violations $antennas" "final check problems [llength $problems]"] \
    [lmap problem $problems {string cat "CHECK " $problem}]]

# picture of the routed layout, drawn without a display
# The picture is not a check, so a failure to draw it is reported and the
# stage keeps its results.
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -resolution 5 $build_dir/final.png} message]} {
    puts "final: no picture of the routed layout: $message"
}
