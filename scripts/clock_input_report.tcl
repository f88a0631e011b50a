# Figures that the forwarded clock's input moves, on one routed layout at one corner and in one mode: the capture
# registers' clock edges, the half-cycle transfer, rx_rst_n's recovery and removal, the lockup latch where chain 0
# leaves the rx_fclk tree, and the crossings to clk_core.
# ROUTED_DEF=... SPEF=... CORNER=slow|fast MODE=func|shift ROWS=... openroad -exit -no_init scripts/clock_input_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
set mode $::env(MODE)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "clock_input_report: unknown corner $corner" }
}
if {$mode ni {func shift}} { error "clock_input_report: unknown mode $mode" }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/$cells.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$sram_corner.lib }
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set rows {}
# One row a figure: corner, mode, name and value, separated by tabs
proc row {name value} {
    global rows corner mode
    lappend rows [join [list $corner $mode $name [format %.3f $value]] "\t"]
}

# Worst slack of the paths found, or an error where there are none
proc worst {label args} {
    set ends [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1]
    if {![llength $ends]} { error "clock_input_report: no path for $label" }
    set least ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    row $label $least
}

proc one_cell {pattern} {
    set found [get_cells $pattern]
    if {[llength $found] != 1} { error "clock_input_report: [llength $found] cells match $pattern" }
    return $found
}

if {$mode eq "func"} {
    # The clock pin of lane 0's capture registers, on the edge that each captures at
    set rise_clock [get_pins -of_objects [one_cell {u_afe_capture.rise_bits[0]*}] -filter "lib_pin_name == CLK"]
    set fall_clock [get_pins -of_objects [one_cell {u_afe_capture.fall_bits[0]*}] -filter "lib_pin_name == CLK"]
    row "rising-edge capture clock, latest arrival (ns)" [get_property $rise_clock arrival_max_rise]
    row "falling-edge capture clock, latest after the falling edge (ns)" \
        [expr {[get_property $fall_clock arrival_max_rise] - [get_property [get_clocks rx_fclk] period] / 2.0}]
    worst "half-cycle transfer, fall_bits to sample, setup (ns)" \
        -from [get_cells {u_afe_capture.fall_bits*}] -to [get_cells {u_afe_capture.sample*}] -path_delay max
    worst "rx_rst_n recovery (ns)" -from [get_ports rx_rst_n] -path_delay max
    if {[llength [find_timing_paths -from [get_ports rx_rst_n] -path_delay min]]} {
        worst "rx_rst_n removal (ns)" -from [get_ports rx_rst_n] -path_delay min
    } else {
        lappend rows [join [list $corner $mode "rx_rst_n removal" none] "\t"]
    }
    worst "crossings rx_fclk to clk_core, bound (ns)" -from [get_clocks rx_fclk] -to [get_clocks clk_core] -path_delay max
    worst "crossings clk_core to rx_fclk, bound (ns)" -from [get_clocks clk_core] -to [get_clocks rx_fclk] -path_delay max
} else {
    worst "rx_rst_n removal at the reset synchronizer (ns)" \
        -from [get_ports rx_rst_n] -to [get_cells {u_rx_reset.stage*}] -path_delay min
    worst "rx_rst_n removal at the catch (ns)" \
        -from [get_ports rx_rst_n] -to [get_cells {u_rx_reset_catch.stage*}] -path_delay min
    set latch [one_cell scan_lockup_0_0]
    worst "chain 0 into the lockup latch, hold (ns)" -to [get_pins -of_objects $latch -filter "lib_pin_name == D"] -path_delay min
    worst "chain 0 from the lockup latch into clk_core, setup (ns)" -through [get_pins -of_objects $latch -filter "lib_pin_name == Q"] -path_delay max
    worst "chain 0 from the lockup latch into clk_core, hold (ns)" -through [get_pins -of_objects $latch -filter "lib_pin_name == Q"] -path_delay min
}

set file [open $::env(ROWS) w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
