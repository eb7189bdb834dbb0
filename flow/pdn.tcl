source flow/common.tcl

read_design $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supply connections
# The macros' array supply is joined to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach the TopMetal1 straps, which run along the strip in pairs
# every 50 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# spreading grid and macro grids
# Metal5 spreads the supply east and west between the TopMetal1 straps and
# keeps to under a fifth of the Metal5 tracks, the rest being the crossbar's.
# It is a second pass because pdngen takes the Metal1 rails between parallel
# Metal5 straps for unconnected channels. The straps lie midway between rails,
# a whole number of rows apart, since a strap over a rail blocks that rail's
# via stacks and is then dropped. Over the macros they are closer, so that
# every short VDD and VDDARRAY pin segment on Metal4 is crossed.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 5.67
add_pdn_stripe -grid spread -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 1.2 -spacing 7.2 -pitch 16.8 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
pdngen

# each TopMetal1 strap drawn by both passes becomes one shape
set layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set straps [dict create]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                dict lappend straps [list [$box xMin] [$box xMax]] $box
            }
        }
    }
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[$via getTopLayer] eq $layer} {
                lappend vias $box
            }
        }
    }
    dict for {span boxes} $straps {
        set wire [[lindex $boxes 0] getSWire]
        set bottom [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
        set top [lindex [lsort -integer -decreasing [lmap box $boxes {$box yMax}]] 0]
        # A via where a Metal5 strap ends can overhang the strap's end by a
        # few hundredths of a um (TM1.a). The strap is drawn over every via
        # that it holds.
        foreach via $vias {
            if {[$via xMax] <= [lindex $span 0] || [$via xMin] >= [lindex $span 1]} continue
            if {[$via yMax] < $bottom || [$via yMin] > $top} continue
            set bottom [expr {min($bottom, [$via yMin])}]
            set top [expr {max($top, [$via yMax])}]
        }
        foreach box $boxes {
            odb::dbSBox_destroy $box
        }
        odb::dbSBox_create $wire $layer [lindex $span 0] $bottom [lindex $span 1] $top STRIPE
    }
}

# taps
# Five pins a rail along the strip at mid-height, each on the TopMetal1 strap
# of its rail nearest to (2k+1)/10 of the width, where the chip's TopMetal2
# straps come down.
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set tap_width [expr {round(10.0 * $dbu)}]
set tap_height [expr {round(20.0 * $dbu)}]
set taps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box yMin] < $middle && [$box yMax] > $middle} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        set swire $wire
    }
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    foreach k {0 1 2 3 4} {
        set target [expr {(2 * $k + 1) * [$die dx] / 10}]
        set best [lindex $straps 0]
        foreach x $straps {
            if {abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        set x1 [expr {$best - $tap_width / 2}]
        set y1 [expr {$middle - $tap_height / 2}]
        set x2 [expr {$x1 + $tap_width}]
        set y2 [expr {$y1 + $tap_height}]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        lappend taps [list $net_name [expr {double($best) / $dbu}] [expr {double($middle) / $dbu}]]
    }
}

# checks
check_power_grid -net VDD
check_power_grid -net VSS
foreach net_name {VDD VSS} {
    set count [dict create]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set key [$box getBlockVia]
                set key [expr {$key eq "NULL" ? [[$box getTechVia] getName] : [$key getName]}]
            } else {
                set key [[$box getTechLayer] getName]
            }
            dict incr count $key
        }
    }
    puts "$net_name $count"
}

# The taps are written as the power sources of the sign-off configuration.
file mkdir $build_dir/reports
set report [open $build_dir/reports/taps.toml w]
foreach net_name {VDD VSS} {
    set points {}
    foreach tap $taps {
        lassign $tap name x y
        if {$name eq $net_name} {
            lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
        }
    }
    puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report
puts [exec cat $build_dir/reports/taps.toml]

write_db $build_dir/pdn.odb
