source flow/common.tcl

read_design $synth_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc area_um2 {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# scan replacement
# The flip-flops clocked from tck stay plain and off the chains, so that the
# TAP keeps working in test. They are found from the port through buffers,
# inverters and the clock gates that synthesis inferred in the TAP.
set tap_flops {}
set nets [list [[$block findBTerm tck] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal]} {
            continue
        }
        if {[regexp {_s?df} [[$inst getMaster] getName]]} {
            lappend tap_flops [get_cells [plain_name $inst]]
        } elseif {[regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set_dont_touch $tap_flops
scan_replace
unset_dont_touch $tap_flops

# constants
# Synthesis ties every constant pin to one cell, about 13,000 loads on the
# high side alone. Each load gets a tie cell of its own, which placement puts
# next to it, and the outline counts them.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# measured areas
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend std_cells $inst
    }
}
set std_area [area_um2 $std_cells $dbu]
set macro_area [area_um2 $macros $dbu]

# outline
# The die is a 4:1 strip. The core sits inside it by margins of whole sites
# and rows, so that rows, sites and tracks line up. The outline was sized at
# RTL freeze from that synthesis, for 52% of the core area that the macros
# leave free, and is fixed from then on.
set utilization 0.52
set site_width 0.48
set row_height 3.78
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set rows 273
set core_height [expr {$rows * $row_height}]
set core_width [expr {8740 * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set free_area [expr {$core_width * $core_height - $macro_area}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# bank rows
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set path_master RM_IHPSG13_1P_64x64_c2_bm_bist
set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
# Macros go on the site grid, so that the rows cut around them keep whole
# sites.
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x / 0.005) * round(0.005 * $dbu)}] [expr {round($y / 0.005) * round(0.005 * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $path_master] path_width path_height
lassign [master_size $buffer_master] buffer_width buffer_height

# Four banks, two halos between each outer pair and the pin channel in the
# middle must fit the core width. A narrow channel still fits the banks, but
# then the stream pins cross the bank rows on TopMetal1.
set halo 10.0
set channel_min 100.0
set side_gap [expr {2.0 * $halo}]
set gaps [expr {$core_width - 4.0 * $bank_width}]
set channel [expr {$gaps - 2.0 * $side_gap}]
if {$channel < 2.0 * $halo} {
    error [format "%.0f um2 of cells give a core %.2f um wide, and four banks with their halos need %.2f um: the floorplan must be re-planned" \
        $std_area $core_width [expr {4.0 * $bank_width + 2.0 * $side_gap + 2.0 * $halo}]]
}
set channel_pins [expr {$channel >= $channel_min}]

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

set bank_pattern {g_bank\[(\d+)\]\.}
set bank_x [list $core_lx \
    [expr {$core_lx + $bank_width + $side_gap}] \
    [expr {$core_ux - 2.0 * $bank_width - $side_gap}] \
    [expr {$core_ux - $bank_width}]]
set queue_y [expr {$core_uy - $bank_height}]
set combining_y $core_ly
set banks [macros_of $block $bank_master]
if {[llength $banks] != 8} {
    error "[llength $banks] instances of $bank_master instead of eight"
}
foreach inst $banks {
    if {![regexp $bank_pattern [plain_name $inst] -> bank]} {
        error "bank [plain_name $inst] has no bank number"
    }
    set column [expr {$bank % 4}]
    set x [lindex $bank_x $column]
    if {$bank < 4} {
        place_at $inst $x $queue_y R0
    } else {
        place_at $inst $x $combining_y MX
    }
}

# band partition
# The band between the rows is shared west to east among control, engine 0,
# hub, engine 1 and engine 2, so that the cells of each fill the same part of
# the rows that they can use. An engine's rows start above its path memory,
# whose row is left to the bank ports' buses, and the other groups use the
# band's whole height between the port strips.
set band_bottom [expr {$core_ly + $bank_height}]
set band_top [expr {$core_uy - $bank_height}]
set port_depth 40.0
set engine_pattern {^g_engine\[(\d+)\]\.}
set control_pattern {^u_(regs|reg_port|jtag_tap|mbist|core_reset|reg_reset|tck_reset|reg_clock_mux)\.}
set groups {control engine0 hub engine1 engine2}

# Flip-flops and the cells that synthesis named keep their unit's path. The
# cells that logic optimization renamed take the group that most of their
# neighbours have, over nets of up to 16 pins, until no more cells change.
# Only the port itself goes to its bank: a bank port's cells cast no vote.
# Where they did, the crossbar's read-data multiplexers joined the queue
# banks' ports (about 420 cells a bank), filled their strips to 74 to 76%
# at global placement against 51 to 55% along the combining banks, and
# strung their stages along the north edge, from strip to strip, with 2,663
# wire buffers in the rows there (run E5). Each bank's arbiter stays in the
# hub with its masters, since held at the bank its grant crossed the strip twice
# in one cycle, out from the requester and back.
set port_pattern {^u_xbar\.g_bank\[(\d+)\]\.g_\w+\.u_port\.}
set unnamed {}
foreach inst $std_cells {
    set name [plain_name $inst]
    if {[regexp $port_pattern $name -> bank]} {
        set group_of($inst) port$bank
    } elseif {[regexp $engine_pattern $name -> engine]} {
        set group_of($inst) engine$engine
    } elseif {[regexp $control_pattern $name]} {
        set group_of($inst) control
    } elseif {[regexp {^u_\w+\.} $name]} {
        set group_of($inst) hub
    } else {
        lappend unnamed $inst
    }
}
while {[llength $unnamed]} {
    set left {}
    foreach inst $unnamed {
        set votes [dict create]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > 16} {
                continue
            }
            foreach other $pins {
                set neighbour [$other getInst]
                if {[info exists group_of($neighbour)] && ![string match port* $group_of($neighbour)]} {
                    dict incr votes $group_of($neighbour)
                }
            }
        }
        if {[dict size $votes]} {
            set group_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $unnamed]} {
        break
    }
    set unnamed $left
}
foreach inst $unnamed {
    set group_of($inst) hub
}

# The bank ports have rows of their own along the banks and take no share.
foreach group [concat $groups {port0 port1 port2 port3 port4 port5 port6 port7}] {
    set group_area($group) 0.0
}
foreach inst $std_cells {
    set group_area($group_of($inst)) [expr {$group_area($group_of($inst)) + [area_um2 [list $inst] $dbu] / $utilization}]
}
set group_area(hub) [expr {$group_area(hub) + $buffer_width * $buffer_height}]

# The hub also fills the pin channels of both rows, so its share of the band
# is smaller by their area.
set channel_area [expr {2.0 * ($channel - 2.0 * $halo) * $bank_height}]
set group_area(hub) [expr {max($group_area(hub) - $channel_area, 2.0 * $buffer_width * $buffer_height)}]

# path memory row
# The path memories and the output buffer stand in one row in the south part
# of the band, turned so that their pins face north to their own logic, with
# a corridor of 10 um of rows above the combining banks' port strip. A wide
# corridor stays nearly empty while the engines above the memories are packed
# after the clock tree, and global routing after the tree overflows; of the
# corridors tried with the band shared as below, 10 um overflowed least.
set port_bottom [expr {$band_bottom + $port_depth}]
set port_top [expr {$band_top - $port_depth}]
set corridor 10.0
set memory_y [expr {$core_ly + ceil(($port_bottom + $corridor + $halo - $core_ly) / $row_height) * $row_height}]
set engine_bottom [expr {$memory_y + $path_height + $halo}]

# Each group's width is its area over the height of band that it can use.
# Shared by area alone over the whole height, the engines' regions above
# their memories held their cells at 72% at the floorplan while the hub's
# part of the band held 55%.
foreach group $groups {
    set group_height($group) [expr {$port_top - $port_bottom}]
}
foreach engine {0 1 2} {
    set group_height(engine$engine) [expr {$port_top - $engine_bottom}]
}
set total 0.0
foreach group $groups {
    set total [expr {$total + $group_area($group) / $group_height($group)}]
}
set x $core_lx
foreach group $groups {
    set group_lx($group) $x
    set x [expr {$x + $core_width * $group_area($group) / $group_height($group) / $total}]
    set x [expr {round($x / $site_width) * $site_width}]
    set group_ux($group) $x
}
set group_ux(engine2) $core_ux

# path memories and output buffer
# Each path memory sits in the middle of its engine's part of the band.
foreach inst [macros_of $block $path_master] {
    if {![regexp $engine_pattern [plain_name $inst] -> engine]} {
        error "path memory [plain_name $inst] belongs to no engine"
    }
    set path_memory($engine) $inst
}
set previous_ux $core_lx
foreach engine {0 1 2} {
    set inst $path_memory($engine)
    set centre [expr {($group_lx(engine$engine) + $group_ux(engine$engine)) / 2.0}]
    set x [expr {max($centre - $path_width / 2.0, $previous_ux + 2.0 * $halo)}]
    set x [expr {min($x, $core_ux - $path_width - (2 - $engine) * ($path_width + 2.0 * $halo))}]
    place_at $inst $x $memory_y MX
    set previous_ux [expr {$x + $path_width}]
    set path_x($engine) $x
}
set channel_lx [expr {$core_lx + 2.0 * $bank_width + $side_gap}]
set channel_ux [expr {$channel_lx + $channel}]
set inst [lindex [macros_of $block $buffer_master] 0]
set west_room [expr {$channel_lx - $group_lx(hub)}]
set east_room [expr {$group_ux(hub) - $channel_ux}]
if {$west_room >= $east_room} {
    set x [expr {max($channel_lx - $halo - $buffer_width, $path_x(0) + $path_width + 2.0 * $halo)}]
} else {
    set x [expr {min($channel_ux + $halo, $path_x(1) - 2.0 * $halo - $buffer_width)}]
}
place_at $inst $x $memory_y MX

# rows clear of the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# regions
# Each engine keeps to its part of the band, and each bank port (request mux,
# capture register and compare) to a strip along its bank's pin edge. Other
# cells may share a region. Regions do not overlap and end on row and site
# boundaries, since the legalizer gives each row to one region. An engine's
# region starts above its path memory, since the engine's nets across a
# memory have only TopMetal1, and with engine cells south of it global
# routing overflowed by 3,776 there, against 494 without.
proc region_of {block name x1 y1 x2 y2 members} {
    set dbu [$block getDbUnitsPerMicron]
    set x1 [expr {$::core_lx + ceil(($x1 - $::core_lx) / $::site_width - 1e-6) * $::site_width}]
    set x2 [expr {$::core_lx + floor(($x2 - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
    set y1 [expr {$::core_ly + ceil(($y1 - $::core_ly) / $::row_height - 1e-6) * $::row_height}]
    set y2 [expr {$::core_ly + floor(($y2 - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

set members [dict create port0 {} port1 {} port2 {} port3 {} port4 {} port5 {} port6 {} port7 {}]
foreach inst $std_cells {
    dict lappend members $group_of($inst) $inst
}
foreach engine {0 1 2} {
    region_of $block engine_$engine $group_lx(engine$engine) $engine_bottom \
        $group_ux(engine$engine) $port_top [dict get $members engine$engine]
}
foreach inst $banks {
    regexp $bank_pattern [plain_name $inst] -> bank
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    if {$bank < 4} {
        region_of $block bank_port_$bank $x1 $port_top $x2 [expr {$band_top - $halo}] [dict get $members port$bank]
    } else {
        region_of $block bank_port_$bank $x1 [expr {$band_bottom + $halo}] $x2 $port_bottom [dict get $members port$bank]
    }
}

# pins
# Vertical edges take Metal3 and horizontal edges Metal4, both on their tracks.
# Without a channel the stream pins go on TopMetal1 over the banks.
proc place_row_of_pins {ports layer edge from to fixed} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set layer_object [[[ord::get_db] getTech] findLayer $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$layer_object getWidth]) / $dbu}]
    if {$layer eq "TopMetal1"} {
        set pitch 2.28
        set offset 1.64
    } elseif {$edge eq "west"} {
        set pitch 0.42
        set offset 0.0
    } else {
        set pitch 0.48
        set offset 0.0
    }
    set step [expr {max(1, int(($to - $from) / $pitch / $count))}]
    set first [expr {ceil(($from + ($to - $from - ($count - 1) * $step * $pitch) / 2.0 - $offset) / $pitch)}]
    set index 0
    foreach port $ports {
        set position [expr {$offset + ($first + $index * $step) * $pitch}]
        if {$edge eq "west"} {
            set location [list [expr {$fixed + 1.0}] $position]
            set size [list 2.0 $width]
        } else {
            set location [list $position [expr {$fixed == 0.0 ? 1.0 : $fixed - 1.0}]]
            set size [list $width 2.0]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
}

set north [concat [port_names s_axis_tdata*] [port_names clk_core] [port_names rst_core_n] \
    [port_names s_axis_tvalid] [port_names s_axis_tlast] [port_names s_axis_tready]]
set south [concat [port_names m_axis_tdata*] [port_names m_axis_tvalid] [port_names m_axis_tlast] \
    [port_names m_axis_tuser*] [port_names m_axis_tready]]
set west {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend west scan_in\[$chain\] scan_out\[$chain\]
}
set west [concat $west [port_names scan_en] [port_names test_mode] \
    [port_names tck] [port_names trst_n] [port_names tms] [port_names tdi] [port_names tdo] \
    [port_names clk_reg] [port_names rst_reg_n] [port_names reg_req] [port_names reg_we] \
    [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_ack] [port_names reg_rdata*] \
    [port_names reg_irq]]
set placed [concat $north $south $west]
foreach port [port_names *] {
    if {$port ni $placed} {
        error "port $port has no edge in the floorplan"
    }
}
if {$channel_pins} {
    set stream_layer Metal4
    set stream_lx [expr {$channel_lx + $halo}]
    set stream_ux [expr {$channel_ux - $halo}]
} else {
    set stream_layer TopMetal1
    set stream_lx [expr {$channel_lx - 200.0}]
    set stream_ux [expr {$channel_ux + 200.0}]
}
place_row_of_pins $north $stream_layer north $stream_lx $stream_ux $die_height
place_row_of_pins $south $stream_layer south $stream_lx $stream_ux 0.0
place_row_of_pins $west Metal3 west [expr {$band_bottom + $port_depth}] [expr {$band_top - $port_depth}] 0.0

# record
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" $die_width $die_height $core_width $core_height $rows]
puts $report [format "cells %.0f um2 after scan replacement, macros %.0f um2" $std_area $macro_area]
puts $report [format "utilization %.2f%% of %.0f um2 not covered by macros" [expr {100.0 * $std_area / $free_area}] $free_area]
puts $report [format "bank row gaps %.2f um, pin channel %.2f um (%s)" $gaps $channel [expr {$channel_pins ? "stream pins in the channel" : "stream pins on TopMetal1"}]]
puts $report [format "band %.2f to %.2f um" $band_bottom $band_top]
foreach group $groups {
    puts $report [format "%-8s x %.2f to %.2f um, %.0f um2 of cells and macros, rows from y %.2f um" $group $group_lx($group) $group_ux($group) \
        [expr {$group_area($group) * $utilization}] [expr {$group_height($group) == $port_top - $port_bottom ? $port_bottom : $engine_bottom}]]
}
foreach bank {0 1 2 3 4 5 6 7} {
    puts $report [format "bank port %d: %.0f um2 of cells" $bank [expr {$group_area(port$bank) * $utilization}]]
}
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-60s %-3s %.3f %.3f" [plain_name $inst] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/floorplan.odb
