# Dalry-ECA scan shift mode

# Test clocks
# The tester drives all three clock ports from one 25 MHz source. Each port gets its own clock with the same
# waveform, timed together, so that every port counts from its own tree and the lockup latches between the
# trees are checked.
create_clock -name test_clk_core -period 40.0 [get_ports clk_core]
create_clock -name test_rx_fclk -period 40.0 [get_ports rx_fclk]
create_clock -name test_clk_apb -period 40.0 [get_ports clk_apb]

# Margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Static test controls
# test_mode bypasses the reset synchronizers so that the resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan path of every flop, opens every clock gate and holds the SRAM enables off.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Registers of the given clocks that nets lead to, forward to a data pin (and to an asynchronous pin, with
# async) or back to an output, through at most depth cells: {name {clock edge} ...}. Other pins of registers end
# the walk.
proc registers_met {nets direction clocks {async 0} {depth 6}} {
    set kinds [expr {$direction eq "forward" ? "-data_pins" : "-output_pins"}]
    if {$async} { lappend kinds -async_pins }
    set member {}
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach kind $kinds {
                foreach pin [all_registers -${edge}_clock $clock $kind] { dict set member [get_full_name $pin] [list $clock $edge] }
            }
        }
    }
    set registers {}
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set far [expr {$direction eq "forward" ? "input" : "output"}]
    set near [expr {$direction eq "forward" ? "output" : "input"}]
    set found {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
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

# Ports
# Every port has a quarter of the test period. A port is timed against the tree of the register that it meets,
# which for the scan ports follows the chain order. Ports that meet no register take test_clk_core.
set timed_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk_core rx_fclk clk_apb core_rst_n rx_rst_n apb_rst_n}} { lappend timed_ports $port }
}
foreach port $timed_ports {
    switch -glob -- [get_full_name $port] {
        afe_data* { set clock test_rx_fclk }
        apb_* { set clock test_clk_apb }
        scan_* { lassign [port_clock $port {test_clk_core test_rx_fclk test_clk_apb}] clock edge }
        default { set clock test_clk_core }
    }
    set reference [at_mean_arrival $clock]
    if {[string match scan_* [get_full_name $port]] && $edge eq "fall"} { lappend reference -clock_fall }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$reference -max 10.0 $port
        set_input_delay {*}$reference -min 0.0 $port
    } else {
        set_output_delay {*}$reference -max 10.0 $port
        set_output_delay {*}$reference -min 0.0 $port
    }
}

# Reset ports
# test_mode bypasses the reset synchronizers, so each reset port reaches the reset pins of every register that it
# clears, on each tree that it meets, and the data pins of the other side's synchronizer. The walk goes 16 cells
# deep to pass the reset nets' buffer trees. The tester changes a
# reset port only inside the quarter period of the other ports, counted from each of those trees' mean arrival,
# so the port gets one input delay for each tree.
set test_clocks {test_clk_core test_rx_fclk test_clk_apb}
foreach name {core_rst_n rx_rst_n apb_rst_n} {
    set port [get_ports $name]
    set met {}
    foreach {register clock_edge} [registers_met [get_nets -quiet $name] forward $test_clocks 1 16] {
        dict set met [lindex $clock_edge 0] 1
    }
    if {![dict size $met]} { error "shift.sdc: $name meets no register" }
    foreach clock [dict keys $met] {
        set reference [at_mean_arrival $clock]
        set_input_delay {*}$reference -max 10.0 $port -add_delay
        set_input_delay {*}$reference -min 0.0 $port -add_delay
    }
    foreach launch [dict keys $met] {
        foreach capture [dict keys $met] {
            if {$launch eq $capture} continue
            # Each input delay counts from one tree, so it is checked in full only at that tree's registers; at
            # another tree's it is bounded to the test period, with no removal check
            set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -through $port -to [get_clocks $capture]
            # Same paths, no removal check against another tree
            set_false_path -hold -from [get_clocks $launch] -through $port -to [get_clocks $capture]
        }
    }
}

# Functional inputs of the scan flops
# With scan_en at 1 each scan flop's internal mux takes SCD, so D is never sampled while shifting. The kit's
# flops still check setup and hold on D with no condition on SCE, and those checks would pad functional paths
# (port inputs, crossings between the trees, the AFE lanes) with hold cells that only shift asks for, at the
# cost of the functional window. The scan shift simulation runs every chain with the functional logic
# toggling, and fails at the first bit that a flop takes from D. Chains, lockup latches, resets and clock
# gates stay timed.
set scan_d_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "lib_pin_name == D"] {
    dict set scan_d_pins [get_full_name $pin] $pin
}
foreach clock $test_clocks {
    set captured {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[dict exists $scan_d_pins [get_full_name $pin]]} { lappend captured $pin }
    }
    if {![llength $captured]} continue
    # D pins that shift never samples, from their own clock: no check
    set_false_path -from [get_clocks $clock] -to $captured
    foreach other $test_clocks {
        if {$other eq $clock} continue
        # D pins that shift never samples, from another tree: bounded to the test period, no hold check
        set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $other] -to $captured
        # Same paths, no hold check
        set_false_path -hold -from [get_clocks $other] -to $captured
    }
}
