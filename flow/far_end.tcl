# Far-end buffers for the ECO.
#
# repair_design judges each net by its placement estimate, a Steiner tree of
# the pins. A routed net that the router detoured is longer and more
# resistive than that tree, and the pins at its far end see a slew that the
# estimate never shows: a macro data pin hundreds of um from a fast driver
# can see a slew past its limit of 0.595 ns, and repair_design leaves the
# net as it is. Such pins get a buffer of their own beside them, so that the
# long wire ends at a standard-cell input, whose limit is four times wider,
# and the macro pin is driven over a few microns.
#
# The pins taken are those near the kit's own limits, which sign-off judges:
# a macro input at 85% of the tightest limit of the macro views at the slow
# corner, and a standard-cell input at 80% of the cell library's default.
# The fast and typical limits of the macro views scale with their slews
# (0.38 ns fast, 0.476 ns typical, 0.595 ns slow), so the slow figure covers
# them. The flow's own limit of 0.8 ns, which repair_design works to, is not
# what is taken here.

# A time from get_property in ns. The property comes in the session's time
# unit, which the Liberty files set, so it is scaled by that unit. Infinite
# slacks pass unchanged.
proc time_ns {value} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        return $value
    }
    return [expr {$value * [sta::unit_scale time] * 1e9}]
}

# The smallest max_transition of a Liberty file, read from its text.
proc liberty_min_transition {file {key max_transition}} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set values [regexp -all -inline -- [format {\m%s\s*:\s*"?([0-9.]+)"?} $key] $text]
    set limits {}
    foreach {match value} $values {
        lappend limits $value
    }
    if {![llength $limits]} {
        error "$file: no $key"
    }
    return [tcl::mathfunc::min {*}$limits]
}

proc far_end_thresholds {} {
    set macro_limits {}
    foreach lib [lrange $::slow_libs 1 end] {
        lappend macro_limits [liberty_min_transition $lib]
    }
    set cell_limit [liberty_min_transition [lindex $::slow_libs 0] default_max_transition]
    return [list [expr {0.85 * [tcl::mathfunc::min {*}$macro_limits]}] [expr {0.8 * $cell_limit}]]
}

# The load pins near the kit's limits, as {pin_name slew} pairs, from the
# timing as it stands. Macro inputs are read one by one; standard-cell inputs
# come from the violators of the flow's tighter limit, since every pin near
# the kit's limit is among them.
proc far_end_pins {} {
    lassign [far_end_thresholds] macro_threshold cell_threshold
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {![llength $pin]} continue
            set slew [time_ns [get_property $pin slew_max]]
            if {$slew >= $macro_threshold} {
                dict set found $name $slew
            }
        }
    }
    foreach scene {slow fast test_slow test_fast} {
        set file [file join $::build_dir reports far_end_$scene.rpt]
        report_check_types -max_slew -violators -scenes $scene -digits 3 > $file
        set stream [open $file]
        set lines [split [read $stream] "\n"]
        close $stream
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line] || [regexp {^-+$} $line]} continue
            if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                error "far-end pins: unparsed line in $file: $line"
            }
            if {$slew < $cell_threshold || [dict exists $found $name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin] || [get_property $pin direction] ne "input"} continue
            dict set found $name $slew
        }
    }
    puts "far-end pins: [dict size $found] at [format %.3f $macro_threshold] ns on macros and [format %.3f $cell_threshold] ns on cells, time unit [sta::unit_scale time] s"
    return $found
}

# Where the net's driver switches nearly as slowly as the pin (its own slew
# at 80% of the pin's or more), the driver is too weak for the wire, and a
# buf_8 goes beside the driver to drive the whole net. Otherwise the wire's
# far end is the problem, and a buf_4 goes beside each group of such pins on
# the net, the pins of a group lying within 60 um of its first pin. A buffer
# beside the pin, where a weak driver is the cause, can land in the channel
# under the macro, where the router reaches it the long way round and its
# input switches slower than the pin did. A pin whose setup slack is under 0.15 ns is left, since a buffer
# adds about 0.1 ns, and so is one on a clock net or a net not to be touched.
# Returns the counts of buffers placed and pins left.
# Each load must hang on the new buffer's output after an insertion, or the
# insertion failed, which stops the stage.
proc check_driven_by {buffer loads} {
    foreach load $loads {
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]]
        if {![string match ${buffer}* $driver]} {
            error "far-end buffer $buffer: [get_full_name $load] is still driven by $driver"
        }
    }
}

# A pin's place in um.
proc iterm_location {iterm dbu} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc insert_far_end_buffers {stage} {
    set pins [far_end_pins]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set by_net [dict create]
    set weak [dict create]
    set left 0
    dict for {name slew} $pins {
        set pin [get_pins $name]
        set slack [time_ns [get_property $pin slack_max]]
        if {[string is double -strict $slack] && $slack < 0.15} {
            puts "$stage: far-end pin $name ([format %.3f $slew] ns) left, setup slack [format %.3f $slack] ns"
            incr left
            continue
        }
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "far-end pins: $name is not in the database"
        }
        set net [$iterm getNet]
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            puts "$stage: far-end pin $name ([format %.3f $slew] ns) left, its net is a clock or not to be touched"
            incr left
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && [time_ns [get_property $driver slew_max]] >= 0.8 * $slew} {
            dict set weak [$net getName] [list $driver $name]
            continue
        }
        lassign [iterm_location $iterm $dbu] x y
        dict lappend by_net [$net getName] [list $name $x $y]
    }
    # A net whose driver gets a buffer needs none at its far end.
    foreach net [dict keys $weak] {
        dict unset by_net $net
    }
    set index 0
    dict for {net entry} $weak {
        lassign $entry driver name
        set slack [time_ns [get_property $driver slack_max]]
        if {[string is double -strict $slack] && $slack < 0.15} {
            puts "$stage: weak driver [get_full_name $driver] of $name left, setup slack [format %.3f $slack] ns"
            incr left
            continue
        }
        set buffer ${stage}_drive_$index
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
            -location [iterm_location [lindex [sta::sta_to_db_pin $driver] 0] $dbu] \
            -buffer_name $buffer -net_name $buffer
        check_driven_by $buffer $loads
        puts "$stage: drive buffer $buffer after weak driver [get_full_name $driver] on $net for $name"
        incr index
    }
    dict for {net members} $by_net {
        set groups {}
        foreach member [lsort -real -index 1 $members] {
            lassign $member name x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex [lindex $groups $i] 0] first fx fy
                if {abs($x - $fx) + abs($y - $fy) <= 60.0} {
                    lset groups $i [concat [lindex $groups $i] [list $member]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $member]
            }
        }
        foreach group $groups {
            set names {}
            set loads {}
            set sx 0.0
            set sy 0.0
            foreach member $group {
                lassign $member name x y
                lappend names $name
                lappend loads [get_pins $name]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set count [llength $group]
            set buffer ${stage}_far_$index
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
                -buffer_name $buffer -net_name $buffer
            check_driven_by $buffer $loads
            puts "$stage: far-end buffer $buffer on $net for [join $names {, }]"
            incr index
        }
    }
    return [list $index $left]
}
