yosys -import
package require json

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set out $::env(SYNTH_DIR)
file mkdir $out

# kit cells and macros as black boxes
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
foreach lib $macro_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# rtl
set include_args {}
foreach folder [dict get $design inc] {
    lappend include_args -I $folder
}
# Per-unit counts come from a separate run that keeps every module, so that
# the flat netlist is never shaped by the report.
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
set slang_args [list --top $top --ignore-assertions {*}$include_args]
if {$units} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Arrays are mapped to flip-flops word by word, state machines keep their
# coding and the optimizations keep don't-care values, so that each register
# of the RTL stays a flip-flop of its own name and the netlist can be compared
# with the RTL register by register. Otherwise a shift array is widened into
# one word, and a register without reset that loads only a constant, or only
# its neighbour's value, is removed.
yosys proc
if {!$units} {
    flatten
}
memory_collect
memory_map
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# generic gates
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
abc
opt -fast -keepdc

# register names
splitnets
yosys rename -wire t:\$_*DFF*

# clock gates
# Yosys can only tie the test enable, so each gate that it infers is tied low
# first and then moved onto scan_en, which must open the gates in shift. The
# gates of the RTL keep their own test enable, and the per-unit run keeps the
# tie, since scan_en reaches only the top.
set instantiated [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
if {!$units} {
    set gates [tee -q -s result.string select -list $top/t:sg13g2_slgcp_1]
    foreach gate [split [string trim $gates] "\n"] {
        if {$gate in [split $instantiated "\n"]} continue
        connect -port [string range $gate [string length $top/] end] SCE scan_en $top
    }
}

# flip-flops and logic on the slow corner
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_*
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -keepdc
setundef -zero

# ABC maps for delay against the 8.547 ns clock and adds no buffers, since the
# placer and the repair steps buffer from real wire loads.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 8547 \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -mapped
tee -o $out/check.txt check -assert

# reports and netlist
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
if {$units} {
    tee -o $out/stat.txt stat -hierarchy -top $top {*}$stat_libs
    tee -q -o $out/stat.json stat -json -hierarchy -top $top {*}$stat_libs
    set channel [open $out/stat.json]
    set modules [dict get [json::json2dict [read $channel]] modules]
    close $channel

    # Buffers and ties are counted apart, since most of them stand for
    # connections across the kept hierarchy. Macros are counted apart too.
    set table [open $out/units.txt w]
    puts $table [format "%-48s %8s %8s %8s %12s" unit cells buffers macros logic_um2]
    set rows [list [list "\\$top" "$top (own logic)" local_]]
    foreach child [lsort -dictionary [dict keys [dict get $modules "\\$top" num_submodules_by_type]]] {
        lappend rows [list "\\$child" [lindex [split $child \$] end] {}]
    }
    foreach row $rows {
        lassign $row module label prefix
        set cells 0
        set buffers 0
        set macros 0
        set area 0.0
        dict for {type numbers} [dict get $modules $module num_cells_by_type] {
            set count [dict get $numbers ${prefix}count]
            if {[string match RM_* $type]} {
                incr macros $count
                continue
            }
            if {[regexp {^sg13g2_(buf|tie)} $type]} {
                incr buffers $count
                continue
            }
            incr cells $count
            set area [expr {$area + [dict get $numbers ${prefix}area]}]
        }
        puts $table [format "%-48s %8d %8d %8d %12.0f" $label $cells $buffers $macros $area]
    }
    close $table
} else {
    tee -o $out/stat.txt stat -top $top {*}$stat_libs
    write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
}
