set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set views_dir $build_dir/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set folder $::env(READBACK_DIR)
set corner $::env(CORNER)
source scripts/read_views_ports.tcl

# libraries of the corner
set names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $names $corner] cell_corner macro_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set base [expr {[file exists $platform/lib/${macro}_$macro_corner.lib] ? $platform : $sram_views}]
    read_liberty $base/lib/${macro}_$macro_corner.lib
}
read_verilog $views_dir/eqp.v
link_design eqp
read_spef $views_dir/eqp_$corner.spef

# Every port of an interface gets a zero delay against its clock at the
# block's pins, so that the clock network delay of each path is that of the
# register at the port. Derating is left out: the chip balances nominal
# insertion delays.
read_sdc_part $views_dir/eqp_func.sdc without {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate} $folder
set interfaces {
    clk_core {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] m_axis_tready}
    clk_reg {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] reg_irq}
    tck {tms tdi tdo}
}
set report $folder/port_clocks_$corner.txt
file delete $report
dict for {clock patterns} $interfaces {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $port
            report_checks -from $port -path_delay min_max -format full_clock -digits 3 >> $report
        } else {
            set_output_delay 0.0 -clock $clock $port
            report_checks -to $port -path_delay min_max -format full_clock -digits 3 >> $report
        }
    }
}
