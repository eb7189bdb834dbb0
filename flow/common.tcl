set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set synth_netlist $build_dir/synth/eqp.v
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# kit views
# Each view is taken from where signoff takes it: the platform first, and the
# kit's SRAM folder for the output buffer, which the platform lacks.
set macro_lefs {}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set folder [expr {[file exists $platform/lef/$macro.lef] ? $platform : $sram_views}]
    lappend macro_lefs $folder/lef/$macro.lef
    lappend slow_libs $folder/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs $folder/lib/${macro}_fast_1p32V_m55C.lib
}

# corners
source flow/wire_rc.tcl
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Reads a stage's netlist or database and then sets what needs a linked
# design: the wire parasitics fitted to the routed extraction, and the cells that repair must leave
# alone, which are the clock gates and cells the platform bars. The smallest
# buffer is barred too: repair built fanout trees of it at up to 0.9 ns a
# level, and without it the same placement repaired to a TNS of -106 ns with
# 71 failing endpoints, where it had left -528 ns and 1,780.
proc read_design {file} {
    if {[file extension $file] eq ".odb"} {
        read_db $file
    } else {
        read_verilog $file
        link_design eqp
    }
    set_wire_parasitics
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
}

# Reads one mode's constraints and stops on any name that matches nothing,
# which OpenSTA reports only as a warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched} {
        error "$sdc: $unmatched names match nothing"
    }
}

# The flow times the functional mode as sign-off does, with scan_en held at 0.
# The scan inputs' hold checks stay timed under that constant (the scan data
# pins keep their checks), so shift paths still get hold repair. With scan_en
# left free, its fanout to every scan enable and clock gate is timed too,
# paths that no mode signs off, which then make up most of the failing setup
# endpoints and take the repairs' passes from the real ones.
proc read_flow_constraints {} {
    read_constraints constraints/func.sdc
}

# Once the first repair has buffered the long wires under the kit's slew
# limit of 2.5 ns, repair works to 0.8 ns. Under the kit's limit alone, 1x
# gates and 2x buffers were left driving up to 0.5 pF at slews of 1.3 to
# 1.8 ns, out of setup repair's reach. Set before the first repair, the limit
# shortened the wire buffers' spacing to about 170 um and the strip's long
# paths lost 0.5 ns. The limit is the flow's and is not signed off.
proc set_flow_slew_limit {} {
    set_max_transition 0.8 [current_design]
}

# The platform's SRAM views give every output a max capacitance of 6.4e-14 pF,
# which no load meets and which stops repair (RSZ-0169). Each macro output
# drives one capture or read register at its pins, so repair leaves those nets
# alone. Antenna repair must still reach them.
proc hold_macro_outputs {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch $held
            }
        }
    }
}
