set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set views_dir $build_dir/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set folder $::env(READBACK_DIR)
set view $::env(READBACK)
source scripts/read_views_ports.tcl

proc read_corner_libraries {corner {scene ""}} {
    set names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    lassign [dict get $names $corner] cell_corner macro_corner
    set libraries [list $::platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        set base [expr {[file exists $::platform/lib/${macro}_$macro_corner.lib] ? $::platform : $::sram_views}]
        lappend libraries $base/lib/${macro}_$macro_corner.lib
    }
    foreach library $libraries {
        if {$scene eq ""} {
            read_liberty $library
        } else {
            read_liberty -corner $scene $library
        }
    }
}

# netlist with supplies, as LVS at the top reads it
if {$view eq "supplies"} {
    read_corner_libraries typ
    read_verilog $views_dir/eqp_supplies.v
    link_design eqp
    puts "netlist supplies: [llength [get_cells *]] instances, ports [llength [get_ports *]],\
        supply ports [lsort [lmap port [get_ports {VDD VSS}] {get_full_name $port}]]"
    exit
}

# a mode's constraints on the netlist and both corners' parasitics
if {$view in {func shift mbist}} {
    define_corners slow fast
    read_corner_libraries slow slow
    read_corner_libraries fast fast
    read_verilog $views_dir/eqp.v
    link_design eqp
    read_spef -corner slow $views_dir/eqp_slow.spef
    read_spef -corner fast $views_dir/eqp_fast.spef
    puts "sdc $view: reading"
    read_sdc $views_dir/eqp_$view.sdc
    puts "sdc $view: read"
    puts "sdc $view: [llength [all_clocks]] clocks, [llength [get_ports *]] ports"
    foreach scene {slow fast} {
        set figures {}
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            lappend figures [format "%s %.3f ns at %s" $check [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
        }
        puts "sdc $view $scene: [join $figures {, }]"
    }
    puts "check $view: start"
    check_setup -unconstrained_endpoints
    puts "check $view: end"
    exit
}

# block timing at the compared ports, one corner a session as in the models
read_corner_libraries $view
read_verilog $views_dir/eqp.v
link_design eqp
read_spef $views_dir/eqp_$view.spef
# The models carry no derating, so the block is timed first without it and
# then with the constraints' on-chip variation.
set derate set_timing_derate
read_sdc_part $views_dir/eqp_func.sdc without [list set_input_delay set_output_delay set_driving_cell set_load $derate] $folder
set_port_comparison_constraints
foreach line [port_timing ""] {
    puts "block $view$line"
}
read_sdc_part $views_dir/eqp_func.sdc with [list $derate] $folder
foreach line [port_timing ""] {
    puts "derated $view$line"
}
