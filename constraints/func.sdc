# Dalry-ECA functional mode

# Speed grade
# One file serves both parts. CORE_PERIOD is the clk_core and rx_fclk period in ns (8.695 for the 115 MHz part,
# 7.407 for the 135 MHz one), set by the flow and by each sign-off configuration's modes, and every delay below
# that follows from it is computed here.
set core_period $::env(CORE_PERIOD)
set half_period [expr {$core_period / 2.0}]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# rx_fclk
# Declared on a 50% waveform because the AFE window below is stated from the opposite edge. Its 45 to 55%
# duty cycle is covered by extra uncertainty on the internal half-cycle transfers further down.
create_clock -name rx_fclk -period $core_period -waveform [list 0 $half_period] [get_ports rx_fclk]

# clk_apb
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

# Margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Static test controls
# test_mode selects the reset synchronizer bypass and scan_en the scan path; both are tied off in functional use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low by the tester outside shift, which also opens the SRAM enables and clock gates.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Registers of the given clocks that nets lead to, forward to a data pin or back to an output, through at most
# six cells: {name {clock edge} ...}. Other pins of registers end the walk. A list of pin names narrows the data
# pins that count, e.g. {D} for the functional input of a scan flop.
proc registers_met {nets direction clocks {pin_names {}}} {
    set kind [expr {$direction eq "forward" ? "-data_pins" : "-output_pins"}]
    set member {}
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock $kind] {
                if {[llength $pin_names] && [get_property $pin lib_pin_name] ni $pin_names} continue
                dict set member [get_full_name $pin] [list $clock $edge]
            }
        }
    }
    set registers {}
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set far [expr {$direction eq "forward" ? "input" : "output"}]
    set near [expr {$direction eq "forward" ? "output" : "input"}]
    set found {}
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $far"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $member [get_full_name $pin]]} {
                dict set found [get_full_name $cell] [dict get $member [get_full_name $pin]]
            } elseif {![dict exists $registers [get_full_name $cell]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == $near"]]
            }
        }
        set nets $next
    }
    return $found
}

# {clock edge} of the register that a port meets, else the first clock's rising edge
proc port_clock {port clocks} {
    set direction [expr {[get_property $port direction] eq "input" ? "forward" : "back"}]
    set found [registers_met [get_nets -quiet [get_full_name $port]] $direction $clocks]
    if {[dict size $found]} { return [lindex [dict values $found] 0] }
    return [list [lindex $clocks 0] rise]
}

# Half-cycle transfers inside the rx_fclk domain
# The AFE's clock may run at 45 to 55% duty cycle, so a path between opposite edges of rx_fclk can lose 5% of
# the period for setup (0.435 ns at 115 MHz, 0.370 ns at 135 MHz). That uncertainty is set on the capturing
# clock pins of such paths only, because the pin paths of the AFE window use the same edges and must keep the
# plain uncertainty. Only paths into a flop's D pin count: a scan chain that passes from a falling-edge flop to
# a lane's capture flop is no functional transfer, and once gave that lane's pin path the extra uncertainty.
# Hold keeps the plain 50 ps there. The hold check of a half-cycle transfer lies at least 45% of a period from
# its launch, so the duty cycle cannot bind it, while a pin's hold uncertainty also reaches the same-edge checks
# at that pin, such as the removal check of the sample register's reset, where the duty cycle plays no part.
# A pin's uncertainty replaces its clock's for setup and hold alike, so the 50 ps of hold is set on these pins
# again, beside their setup figure.
proc half_cycle_capture_pins {clock} {
    set pins {}
    foreach {from to} {-fall_clock -rise_clock -rise_clock -fall_clock} {
        set clock_pin {}
        foreach pin [all_registers $to $clock -edge_triggered -clock_pins] {
            dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
        }
        set launch [get_nets -quiet -of_objects [all_registers $from $clock -edge_triggered -output_pins]]
        dict for {name unused} [registers_met $launch forward [list $clock] {D}] {
            if {[dict exists $clock_pin $name]} { lappend pins [dict get $clock_pin $name] }
        }
    }
    return $pins
}
set half_cycle_pins [half_cycle_capture_pins rx_fclk]
set duty_cycle_loss [expr {0.05 * $core_period}]
if {[llength $half_cycle_pins]} {
    set_clock_uncertainty -setup [expr {0.26 + $duty_cycle_loss}] $half_cycle_pins
    set_clock_uncertainty -hold 0.05 $half_cycle_pins
}

# AFE lanes
# Each lane is valid from 1.3 ns before to 1.1 ns after every rx_fclk edge at the pins, less 0.2 ns of margin
# on each side, and is stated from the opposite edge: max half the period - 1.3 + 0.2, rounded up to the
# picosecond (3.248 ns at 115 MHz, 2.604 ns at 135 MHz), and min 1.1 - 0.2.
set afe_max [expr {ceil(1000.0 * ($half_period - 1.3 + 0.2) - 1e-6) / 1000.0}]
set afe_min [expr {round(1000.0 * (1.1 - 0.2)) / 1000.0}]
set afe_lanes [get_ports {afe_data[*]}]
set_input_delay -clock rx_fclk -max $afe_max $afe_lanes
set_input_delay -clock rx_fclk -min $afe_min $afe_lanes
set_input_delay -clock rx_fclk -clock_fall -max $afe_max -add_delay $afe_lanes
set_input_delay -clock rx_fclk -clock_fall -min $afe_min -add_delay $afe_lanes

# AFE reset
# rx_rst_n is asynchronous to every clock and only reaches reset synchronizers, so it is bounded, not timed.
# The zero input delay only names its clock for the checks; the bound below replaces its requirement.
set_input_delay -clock rx_fclk 0.0 [get_ports rx_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
# Same port: no hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports rx_rst_n]

# Transmit encoder
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4.3 [get_ports {tx_ref[*] tx_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {tx_ref[*] tx_valid}]

# Canceller
set_input_delay {*}$core -max 3.5 [get_ports {ec_err[*] ec_err_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {ec_err[*] ec_err_valid}]
set_output_delay {*}$core -max 3.5 [get_ports {ec_ref[*] ec_ref_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {ec_ref[*] ec_ref_valid}]

# Core reset
# core_rst_n is asynchronous to clk_core and only reaches reset synchronizers, so it is bounded, not timed.
# The zero input delay only names its clock for the checks; the bound below replaces its requirement.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Same port: no hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports core_rst_n]

# APB3
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Test ports
# test_mode and scan_en are static here and take clk_core. Each scan port is timed against the clock of the
# register that it meets, at half that clock's period, so that it counts from its own tree. Before the chains
# are stitched the scan ports meet no register and take clk_core.
set_input_delay {*}$core -max $half_period [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    lassign [port_clock $port {clk_core rx_fclk clk_apb}] clock edge
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set reference [at_mean_arrival $clock]
    if {$edge eq "fall"} { lappend reference -clock_fall }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max $half $port
        set_input_delay {*}$reference -min 0.0 $port
    } else {
        set_output_delay {*}$reference -max $half $port
        set_output_delay {*}$reference -min 0.0 $port
    }
}

# Scan inputs of the scan flops
# With scan_en at 0 each scan flop's internal mux takes D, so SCD is never sampled in operation. The kit's flops
# still check setup and hold on SCD with no condition on SCE, which would pad chain links inside one tree with
# hold cells that only shift needs, and shift times them itself. Equivalence of the netlist with the RTL, proved
# with scan_en at 0, shows that no SCD pin reaches the function. Links between trees keep the crossing bounds
# below.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"]
if {[llength $scan_flops]} {
    set scan_data_pins {}
    foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"] {
        dict set scan_data_pins [get_full_name $pin] $pin
    }
    foreach clock {clk_core rx_fclk clk_apb} {
        set captured {}
        foreach pin [all_registers -clock $clock -data_pins] {
            if {[dict exists $scan_data_pins [get_full_name $pin]]} { lappend captured $pin }
        }
        if {![llength $captured]} continue
        # SCD pins that operation never samples, from their own clock: no check
        set_false_path -from [get_clocks $clock] -to $captured
    }
}

# Crossings
# rx_fclk and clk_core are asynchronous. Every path between them passes a two-flop synchronizer or is FIFO data
# qualified by one, so it is bounded to one period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks clk_core]
# Same crossing, no hold check.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks clk_core]
# Read pointer back to the write side of the receive FIFO, through its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_fclk]
# Same crossing, no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_fclk]
# clk_apb and clk_core are asynchronous. The request and acknowledge pass synchronizers and the address and data
# they qualify are held, so each path is bounded to one clk_core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Same crossing, no hold check.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Acknowledge and read data back to the APB side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Same crossing, no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
