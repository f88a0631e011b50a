# Worst setup and hold slack of one part in one mode at one corner, on parasitics that count the fill, timed as
# sign-off times: flat, clocks propagated, on-chip variation with the constraints' derates, recovery, removal and
# clock gating checks on.
#   ROUTED_DEF=... SPEF=... CORNER=slow|fast MODE=func|shift PART=135|115 CORE_PERIOD=ns ROWS=row.tsv \
#     openroad -exit -no_init scripts/fill_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "fill_timing: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "fill_timing: no such file or empty: $path" }
    return $path
}

set mode [need MODE]
set corner [need CORNER]
set part [need PART]
set period [need CORE_PERIOD]
if {$mode ni {func shift}} { error "fill_timing: unknown mode $mode" }
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "fill_timing: unknown corner $corner" }
}
set platform [need FLOW_HOME]/platforms/ihp-sg13g2
set sram [need PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set spef [need_file [need SPEF]]

read_lef [need_file $platform/lef/sg13g2_tech.lef]
read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros { read_lef [need_file $sram/lef/$macro.lef] }
read_liberty [need_file $platform/lib/$cells.lib]
foreach macro $macros { read_liberty [need_file $sram/lib/${macro}_$sram_corner.lib] }
read_def [need_file [need ROUTED_DEF]]
read_spef $spef

# Every driver with a load is annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "fill_timing: no parasitic annotation report" }
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "fill_timing: unannotated driver $name not found in the layout"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
}
if {$missing} { error "fill_timing: $missing loaded nets have no parasitics in $spef" }

set ::clock_tree_built 1
read_sdc [need_file $root/constraints/$mode.sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "fill_timing: no constrained path (setup $setup, hold $hold)"
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set verdict PASS
if {$setup < 0 || $hold < 0 || $setup_failing || $hold_failing} { set verdict FAIL }
set row [format "%-4s %-6s %-5s %7.3f %7.3f %5d %5d  %s" $part $mode $corner $setup $hold $setup_failing $hold_failing $verdict]
set file [open [need ROWS] w]
puts $file $row
close $file
puts "fill_timing: $row"
if {$verdict ne "PASS"} { exit 1 }
