# The per-lane AFE window margins at one corner, from the routed layout and its extracted parasitics.
# The functional SDC already holds the 0.2 ns margin inside the window, so each lane needs slack of 0 or more
# on both sides, over its rising- and falling-edge capture.
# ROUTED_DEF=... SPEF=... CORNER=slow|fast ROWS=afe_slow.tsv openroad -exit -no_init scripts/afe_margins.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "afe_margins: unknown corner $corner" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/$cells.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$sram_corner.lib }
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst {port side} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 4 -endpoint_path_count 4]
    if {![llength $ends]} { error "afe_margins: no $side path from [get_full_name $port]" }
    set least {}
    foreach end $ends {
        set slack [get_property $end slack]
        set sink [get_full_name [get_property $end endpoint]]
        if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $sink] }
    }
    return $least
}

set lanes [lsort -dictionary [lmap port [get_ports {afe_data[*]}] { get_full_name $port }]]
if {[llength $lanes] != 6} { error "afe_margins: found [llength $lanes] AFE lanes, expected 6" }
set rows {}
set failures 0
foreach lane $lanes {
    lassign [worst [get_ports $lane] max] setup setup_end
    lassign [worst [get_ports $lane] min] hold hold_end
    set ok [expr {$setup >= 0.0 && $hold >= 0.0}]
    if {!$ok} { incr failures }
    lappend rows [format "%-12s %-5s %8.3f %8.3f  %-4s %s / %s" $lane $corner $setup $hold [expr {$ok ? "PASS" : "FAIL"}] $setup_end $hold_end]
}
set file [open $::env(ROWS) w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
puts [expr {$failures ? "afe_margins: $failures lanes fail at $corner" : "afe_margins: every lane holds its margin at $corner"}]
if {$failures} { exit 1 }
