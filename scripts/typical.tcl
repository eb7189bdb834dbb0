set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eqp"}]
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$build_dir/checks"}]
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "$checks_dir/activity"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

# activity summary of a run, naming the database it was simulated on
proc activity_of {test} {
    set file $::activity_dir/$test.txt
    if {![file exists $file]} {
        fail "no activity of the $test run ($file): run scripts/activity.py $test first"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^design (\S+)$} $text -> design] || ![regexp -line {^toggles (\S+)$} $text -> toggles]
        || ![regexp -line {^window (\S+) (\S+)$} $text -> from to]} {
        fail "unreadable activity summary $file"
    }
    dict create design $design toggles $toggles from $from to $to
}

proc read_typical {design} {
    foreach lib [list $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $::platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
        $::platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
        $::sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] {
        read_liberty $lib
    }
    if {![file exists $design]} {
        fail "$design does not exist"
    }
    if {[file extension $design] eq ".def"} {
        read_lef $::platform/lef/sg13g2_tech.lef
        read_lef $::platform/lef/sg13g2_stdcell.lef
        foreach lef [list $::platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
            $::platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $::sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef] {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
    source $::platform/setRC.tcl

    # OpenSTA gives every pin of a clock network its clock's activity, gated
    # or not, so the clocks are removed and the simulated toggles count there too
    utl::teeStringBegin
    read_sdc $::sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\].*not found} $messages]} {
        fail "$::sdc names objects that $design lacks"
    }
    delete_clock [all_clocks]
    set spef [file rootname $design].spef
    if {[file exists $spef]} {
        read_spef $spef
        puts "parasitics: extracted, [file tail $spef]"
    } else {
        estimate_parasitics -placement
        puts "parasitics: estimated from placement, since [file tail $spef] does not exist"
    }
}

# each pin's activity from its net's toggles over the window, with the net's
# share of cycles high where it is known and one half elsewhere, giving the
# share of connected pins set and the number set at a known level
proc set_activity {activity} {
    set file [dict get $activity toggles]
    set channel [open $file]
    if {[gets $channel header] < 0 || ![regexp {^window_ns\t([\d.]+)$} $header -> window] || $window <= 0.0} {
        fail "$file has no window"
    }
    set counts [dict create]
    set duties [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\t(\d+)(?:\t(0\.\d+|1\.0+))?$} $line -> name toggles duty]} {
            fail "unreadable line in $file: $line"
        }
        dict set counts $name $toggles
        if {$duty ne ""} {
            dict set duties $name $duty
        }
    }
    close $channel

    # The macro enables decide most of the memory power, so each must have its
    # level. OpenSTA takes the pins of a power condition as independent, and
    # A_MEN is high exactly when A_WEN or A_REN is, so a macro is charged for
    # fewer accesses than the simulation counted.
    set enables {A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN}
    set pins 0
    set set 0
    set levelled 0
    set unlevelled {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$net getName]]
        set found [dict exists $counts $name]
        if {$found} {
            set density [expr {[dict get $counts $name] / $window}]
        }
        set level [dict exists $duties $name]
        set duty [expr {$level ? [dict get $duties $name] : 0.5}]
        foreach term [$net getITerms] {
            incr pins
            if {[[$term getInst] isBlock] && [[$term getMTerm] getName] in $enables && !$level} {
                lappend unlevelled [$term getName /]
            }
            if {$found} {
                set_power_activity -pins [sta::find_pin [$term getName /]] -density $density -duty $duty
                incr set
                incr levelled $level
            }
        }
        foreach term [$net getBTerms] {
            incr pins
            if {$found} {
                set_power_activity -pins [sta::find_pin [$term getName]] -density $density -duty $duty
                incr set
                incr levelled $level
            }
        }
    }
    if {[llength $unlevelled]} {
        fail "$file gives no level for [llength $unlevelled] macro enable pins, [lindex $unlevelled 0] first"
    }
    list [expr {$pins ? double($set) / $pins : 0.0}] $levelled
}

proc total_power {} {
    lindex [sta::design_power [sta::cmd_scene]] 3
}
