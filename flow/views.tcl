set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views_dir $build_dir/views
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $views_dir

# One view is written a session, named by VIEW. A corner (slow, typ, fast)
# gives its Liberty model and parasitics, a mode (func, shift, mbist) its
# constraints, and abstract the LEF abstract and the netlist. With several
# corners loaded, a timing model takes the slow corner's clock-to-output at
# the fast one too, and one mode's constraints cannot be unloaded for the next.
set view $::env(VIEW)

# corner libraries
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set corner [expr {[dict exists $corners $view] ? $view : "typ"}]
lassign [dict get $corners $corner] cell_corner macro_corner capacitance_scale
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    set folder [expr {[file exists $platform/lef/$macro.lef] ? $platform : $sram_views}]
    read_lef $folder/lef/$macro.lef
    read_liberty $folder/lib/${macro}_$macro_corner.lib
}
# The views are the signed-off layout's, which is the ECO's.
read_db $build_dir/eco.odb
set ::clock_tree_built 1
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# abstract and netlist
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/eqp.lef
    write_verilog -remove_cells $fill_masters $views_dir/eqp.v
    exit
}

# mode constraints
# The constraints as the final layout resolves them: propagated clocks, and
# port budgets counted from the register nearest the clock's mean arrival.
if {$view in {func shift mbist}} {
    read_sdc constraints/$view.sdc
    write_sdc -digits 4 -no_timestamp $views_dir/eqp_$view.sdc
    exit
}

# parasitics
# The kit's rules give nominal wires. Capacitance is moved by 12% up at the
# slow corner and down at the fast one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views_dir/eqp_$corner.spef
read_spef $views_dir/eqp_$corner.spef

# timing model
# It is written in the functional mode, and without the drivers that the
# constraints give the inputs, since the top's own drivers take their place
# and a driver counted here would be counted twice. A later set_drive does
# not undo set_driving_cell, so the constraints are read with that command
# turned into a no-op.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
write_timing_model -library_name eqp_$corner -cell_name eqp $views_dir/eqp_$corner.lib
