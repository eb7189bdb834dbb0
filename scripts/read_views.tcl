set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set views_dir $build_dir/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set folder $::env(READBACK_DIR)
source scripts/read_views_ports.tcl

# abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views_dir/eqp.lef
set master [[ord::get_db] findMaster eqp]
if {$master eq "NULL"} {
    error "$views_dir/eqp.lef defines no macro eqp"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: macro eqp, class %s, %.2f by %.2f um" [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set sides [dict create]
set supplies {}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [format "%s %s %.2f %.2f %.2f %.2f" [$term getName] $layer \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                continue
            }
            set edges [list west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
                south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
            dict incr sides "$side $layer"
        }
    }
}
dict for {key count} $sides {
    puts "lef: signal pin shapes on the $key edge: $count"
}
foreach supply $supplies {
    puts "lef: supply pin $supply"
}
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
dict for {layer boxes} $obstructions {
    puts "lef: obstruction on $layer: [join $boxes {, }]"
}

# timing models
# A top of one instance of the block, with a port for each of its pins.
set ports {}
set buses [dict create]
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base direction $direction
        dict set buses $base width [expr {max($bit + 1, [dict exists $buses $base width] ? [dict get $buses $base width] : 0)}]
    } else {
        lappend ports [list $name $direction ""]
    }
}
dict for {base fields} $buses {
    lappend ports [list $base [dict get $fields direction] "\[[expr {[dict get $fields width] - 1}]:0\] "]
}
set wrapper [open $folder/eqp_top.v w]
puts $wrapper "module eqp_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction range
    puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  eqp u_eqp ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $views_dir/eqp_$corner.lib
    set library [sta::find_liberty eqp_$corner]
    set cell [$library find_liberty_cell eqp]
    set arcs 0
    set sets [$cell timing_arc_sets]
    foreach arc_set $sets {
        incr arcs
    }
    puts "liberty $corner: library eqp_$corner, cell eqp, [llength [get_lib_pins eqp_$corner/eqp/*]] pins, $arcs timing arc sets"
}
read_verilog $folder/eqp_top.v
link_design eqp_top

read_sdc_part $views_dir/eqp_func.sdc without {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate} $folder
set_port_comparison_constraints
foreach corner {slow typ fast} {
    foreach line [port_timing $corner] {
        puts "model $line"
    }
}
