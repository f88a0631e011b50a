# A timing model of the block against flat timing of the final layout, at one corner and in one mode under the
# same port budgets: setup and hold slack at a few ports of every interface, and the insertion delay of each clock.
# FINAL_DEF=... SPEF=... MODEL=... CORNER=slow|typical|fast MODE=func|shift ROWS=... openroad -exit -no_init scripts/compare_views.tcl
# The flat session writes a wrapper netlist and its constraints, and runs this script again in sta, with
# COMPARE_SIDE=model, on the model alone.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typical { set cells sg13g2_stdcell_typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "compare_views: unknown corner $corner" }
}
set rows_file $::env(ROWS)
set work [file rootname $rows_file]
set side [expr {[info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : "flat"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Largest difference, in ns, that a port slack or an insertion delay may show
set limit 0.025

# Ports and clocks of each mode, each clock with its port. In shift, test_mode and scan_en are held by case
# analysis and the functional inputs reach only the scan flops' D pins, which shift never samples, so flat
# timing finds no path from them; the model must find none either.
switch $mode {
    func {
        set ports {
            afe_data[0] afe_data[1] afe_data[2] afe_data[3] afe_data[4] afe_data[5]
            tx_ref[0] tx_ref[9] tx_valid
            ec_err[0] ec_err[11] ec_err_valid
            ec_ref[0] ec_ref[15] ec_ref_valid
            apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[11] apb_pwdata[0] apb_pwdata[31]
            apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr
        }
        set untimed {}
        set clocks {clk_core clk_core rx_fclk rx_fclk clk_apb clk_apb}
    }
    shift {
        set ports {
            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
            ec_err_valid apb_psel
            ec_ref[0] ec_ref[15] ec_ref_valid
            apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr
        }
        set untimed {test_mode scan_en afe_data[0] tx_ref[0] ec_err[0] apb_paddr[2] apb_pwdata[0]}
        set clocks {test_clk_core clk_core test_rx_fclk rx_fclk test_clk_apb clk_apb}
    }
    default { error "compare_views: unknown mode $mode" }
}

# Worst slack of the paths that start at an input or end at an output, and the clock uncertainty in it
proc port_slack {name delay} {
    set port [get_ports $name]
    if {![llength $port]} { error "compare_views: no port $name" }
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $way $port -path_delay $delay -group_path_count 4]
    if {![llength $ends]} { error "compare_views: no $delay path $way $name" }
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    sta::set_report_path_digits 6
    with_output_to_variable text [list sta::report_path_end $worst]
    if {![regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock uncertainty$} $text -> uncertainty]} {
        error "compare_views: no clock uncertainty in the $delay path $way $name"
    }
    return [list [get_property $worst slack] [expr {abs($uncertainty)}]]
}

proc measure_ports {} {
    global ports untimed
    set rows {}
    foreach name $ports {
        foreach {delay check} {max setup min hold} {
            lappend rows [list $name $check {*}[port_slack $name $delay]]
        }
    }
    foreach name $untimed {
        set port [get_ports $name]
        if {![llength $port]} { error "compare_views: no port $name" }
        set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths $way $port -path_delay $delay -group_path_count 1]
            set value [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
            lappend rows [list $name $check $value 0.0]
        }
    }
    return $rows
}

# Delay of a clock pin's clock tree path to a register's rising clock pin in the Liberty text, at the given input
# slew: from the pin's rise (positive_unate) or, for the registers behind an inverter, from its fall
# (negative_unate). An empty result means that the model has no such path.
proc tree_delay {liberty clock kind slew {sense positive_unate}} {
    set start [string first "pin(\"$clock\")" $liberty]
    if {$start < 0} { error "compare_views: the model has no pin $clock" }
    set end [string first "\n    pin(" $liberty $start+1]
    set group [string range $liberty $start $end]
    foreach timing [regexp -all -inline -indices {timing\(\) \{} $group] {
        set text [string range $group [lindex $timing 0] end]
        set text [string range $text 0 [expr {[string first "\n      \}" $text] - 1}]]
        if {![string match "*timing_type : $kind;*" $text] || ![string match "*$sense*" $text]} continue
        if {![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} continue
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $liberty -> slews]} {
            error "compare_views: no template $template in the model"
        }
        set slews [split $slews ,]
        set values [split $values ,]
        set at [expr {[llength $slews] - 2}]
        for {set index 0} {$index < [llength $slews] - 2} {incr index} {
            if {$slew < [lindex $slews $index+1]} { set at $index; break }
        }
        lassign [lrange $slews $at $at+1] x0 x1
        lassign [lrange $values $at $at+1] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    if {$sense eq "positive_unate"} { error "compare_views: the model has no rising $kind at $clock" }
    return ""
}

if {$side eq "model"} {
    # The wrapper: the model as one cell, its ports straight to the wrapper's
    read_liberty $platform/lib/$cells.lib
    read_liberty $::env(MODEL)
    read_verilog $work.wrapper.v
    link_design dalry_eca_wrapper
    read_sdc $work.wrapper.sdc

    set rows [measure_ports]

    # Insertion: the arrival at the model's clock pin and the model's own clock tree delay at that pin's slew.
    # The tree delays are nominal and only reports use them, so they are read from the Liberty text and the
    # derates are taken off.
    foreach way {-early -late} { foreach kind {-cell_delay -net_delay} { set_timing_derate $way $kind 1.0 } }
    set source [open $::env(MODEL)]
    set liberty [read $source]
    close $source
    # The registers behind an inverter act on the pin's fall, half a period after the rise, and count from it as
    # flat timing counts them; on 3.1's rx_fclk the falling-edge capture registers are the earliest sinks, since
    # the input buffer passes a fall faster than a rise.
    foreach {clock port} $clocks {
        set pin [get_pins u_block/$port]
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        foreach {kind label} {min early max late} {
            set arrival [get_property $pin arrival_${kind}_rise]
            set insertion [expr {$arrival + [tree_delay $liberty $port ${kind}_clock_tree_path [get_property $pin slew_${kind}_rise]]}]
            set fall_delay [tree_delay $liberty $port ${kind}_clock_tree_path [get_property $pin slew_${kind}_fall] negative_unate]
            if {$fall_delay ne ""} {
                set from_fall [expr {[get_property $pin arrival_${kind}_fall] - $half + $fall_delay}]
                set insertion [expr {$kind eq "min" ? min($insertion, $from_fall) : max($insertion, $from_fall)}]
            }
            lappend rows [list $clock $label $insertion 0.0]
            lappend rows [list $clock "pin $label" $arrival 0.0] [list $clock "tree $label" [expr {$insertion - $arrival}] 0.0]
        }
        lappend rows [list $clock edge [get_property $pin slew_max_rise] 0.0]
    }
    set file [open $work.model.rows w]
    puts $file [join $rows "\n"]
    close $file
    exit 0
}

# Flat timing
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/$cells.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_$sram_corner.lib }
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
suppress_message STA 1010
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set rows [measure_ports]

# Wrapper constraints
# The flat constraints as the timer holds them, less what names the block's inside. A budget that counts from
# a reference register's clock pin is moved by that pin's arrival, late for -max and early for -min as in the
# flat session: an input's arrival comes later by it, and an output's required time too.
write_sdc -digits 6 $work.flat.sdc
set source [open $work.flat.sdc]
set lines {}
set command ""
foreach line [split [read $source] "\n"] {
    # A command written over several lines is judged whole
    if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1]
        continue
    }
    lappend lines "$command$line"
    set command ""
}
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_(input|output)_delay ([-\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> way value head pin tail]} {
        set which [expr {[string match "* -max *" " $head "] ? "max" : "min"}]
        # A budget on the falling edge counts from that edge's arrival at the pin, which the tree's rise and
        # fall delays can set apart from the rising edge's by tens of ps; the arrival of either transition that
        # lies within half a period after the edge is the one
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock_name]} {
            error "compare_views: no clock in the budget $line"
        }
        set clock [get_clocks $clock_name]
        set period [get_property $clock period]
        set edge [sta::time_sta_ui [lindex [$clock waveform] [expr {[string match "* -clock_fall *" " $head "] ? 1 : 0}]]]
        set latencies {}
        foreach transition {rise fall} {
            set latency [expr {[get_property [get_pins $pin] arrival_${which}_$transition] - $edge}]
            if {$latency >= 0.0 && $latency < $period / 2.0} { lappend latencies $latency }
        }
        if {[llength $latencies] != 1} { error "compare_views: no single arrival of $clock_name's edge at $pin ($latencies)" }
        set arrival [lindex $latencies 0]
        set value [expr {$way eq "input" ? $value + $arrival : $value - $arrival}]
        lappend kept "set_${way}_delay [format %.6f $value] $head $tail"
    } elseif {[regexp {\[get_(pins|cells|nets) } $line] || [string match "current_design *" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
set file [open $work.wrapper.sdc w]
puts $file [join $kept "\n"]
close $file
puts "compare_views: $dropped lines of the flat constraints name the block's inside and stay out of the wrapper's"

# Wrapper netlist
set directions {}
set indices {}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    set name [get_full_name $port]
    set index {}
    regexp {^(\w+)\[(\d+)\]$} $name -> name index
    dict set directions $name [get_property $port direction]
    dict lappend indices $name {*}$index
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set bits [dict get $indices $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set file [open $work.wrapper.v w]
puts $file "module dalry_eca_wrapper ([join [dict keys $directions] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  dalry_eca u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

# Nominal insertion over every register's clock pin, latches and falling-edge flip-flops included, as the
# model's clock tree paths count them: the arrival of the edge that the register acts on, from the port's edge
# that makes it. A flip-flop acts on a rise at its pin. Behind the falling-edge capture's inverter that rise
# comes from the port's falling edge, half a period after the rising one, so its arrival less that half period
# is the insertion; the port's rising edge reaches such a pin only as a fall, which the flop does not act on.
# A latch is counted on the earlier of its rise and fall arrivals, each edge of the port's rising one.
foreach way {-early -late} { foreach kind {-cell_delay -net_delay} { set_timing_derate $way $kind 1.0 } }
proc acting_edge_arrival {pin kind half latch_pins} {
    if {[dict exists $latch_pins [get_full_name $pin]]} {
        return [expr {min([get_property $pin arrival_${kind}_rise], [get_property $pin arrival_${kind}_fall])}]
    }
    set rise [get_property $pin arrival_${kind}_rise]
    return [expr {$rise >= $half ? $rise - $half : $rise}]
}

# The same insertion split at the block's clock pin: the arrival of the port's rising edge there, which is the
# constraints' driving cell's delay, and the tree behind it. The flat timer folds the driver's delay into the
# port's wire arcs, each of which adds that wire's Elmore delay to it, so the driver's delay is each first-level
# input's arrival less its Elmore delay (the same for every input to within a picosecond). The model states the
# port as a lumped pin capacitance, so its arrival is that of the pin itself.
set split {}
foreach {clock port} $clocks {
    set early {}
    set late {}
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latch_pins {}
    foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] { dict set latch_pins [get_full_name $pin] 1 }
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend early [acting_edge_arrival $pin min $half $latch_pins]
        lappend late [acting_edge_arrival $pin max $half $latch_pins]
    }
    if {![llength $early]} { error "compare_views: $clock reaches no register" }
    set insertion(early) [tcl::mathfunc::min {*}$early]
    set insertion(late) [tcl::mathfunc::max {*}$late]
    lappend rows [list $clock early $insertion(early) 0.0] [list $clock late $insertion(late) 0.0]

    set port_pin [sta::get_port_pin [get_ports $port]]
    set trees {}
    foreach {kind label} {min early max late} {
        set drive {}
        foreach load [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
            set elmore [sta::find_elmore $port_pin $load rise $kind]
            if {$elmore eq ""} { error "compare_views: no Elmore delay from $port to [get_full_name $load]" }
            lappend drive [expr {[get_property $load arrival_${kind}_rise] - [sta::time_sta_ui $elmore]}]
        }
        if {![llength $drive]} { error "compare_views: $port drives no input" }
        set arrival [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$drive] : [tcl::mathfunc::max {*}$drive]}]
        lappend split [list $clock "pin $label" $arrival]
        lappend trees [list $clock "tree $label" [expr {$insertion($label) - $arrival}]]
    }
    lappend split [list $clock edge [get_property $port_pin slew_max_rise]] {*}$trees
}

# The model's side
set ::env(COMPARE_SIDE) model
if {[catch {exec sta -no_splash -exit [info script] > $work.model.log 2>@1} message]} {
    puts [exec tail -20 $work.model.log]
    error "compare_views: the model's session failed: $message"
}
set source [open $work.model.rows]
set model {}
foreach line [split [string trim [read $source]] "\n"] {
    lassign $line item check value uncertainty
    dict set model $item,$check [list $value $uncertainty]
}
close $source

# Table
# A clock uncertainty that the flat constraints set on a register's clock pin inside the block has no place in
# a model. It is shown beside the difference and taken out of it before the limit is applied.
set table [list [format "%-14s %-6s %8s %8s %10s %11s" item check flat model difference uncertainty]]
set failures 0
foreach row $rows {
    lassign $row item check flat flat_uncertainty
    if {![dict exists $model $item,$check]} { error "compare_views: the model's session has no $check of $item" }
    lassign [dict get $model $item,$check] value model_uncertainty
    # A port that flat timing leaves without a path must have none in the model either
    if {"none" in [list $flat $value]} {
        set verdict [expr {$flat eq $value ? "" : "FAIL"}]
        if {$verdict ne ""} { incr failures }
        set shown [lmap figure [list $flat $value] { expr {$figure eq "none" ? "none" : [format %.3f $figure]} }]
        lappend table [format "%-14s %-6s %8s %8s %10s %11s %s" $item $check {*}$shown "" "" $verdict]
        continue
    }
    set difference [expr {$value - $flat}]
    set inner [expr {$flat_uncertainty - $model_uncertainty}]
    set verdict ""
    if {abs($difference - $inner) > $limit} {
        set verdict FAIL
        incr failures
    }
    lappend table [format "%-14s %-6s %8.3f %8.3f %10.3f %11s %s" $item $check $flat $value $difference \
        [expr {abs($inner) < 0.0005 ? "" : [format %.3f $inner]}] $verdict]
}

# Insertion split
# Shown beside the judged insertion, to tell a difference at the pin from one in the tree
lappend table "" "Insertion split at the clock pin: the rising edge's arrival with the port's driving cell, the edge\
    there, and the tree behind the pin (not judged)"
lappend table [format "%-14s %-10s %8s %8s %10s" clock part flat model difference]
foreach row $split {
    lassign $row clock part flat
    if {![dict exists $model $clock,$part]} { error "compare_views: the model's session has no $part of $clock" }
    set value [lindex [dict get $model $clock,$part] 0]
    lappend table [format "%-14s %-10s %8.3f %8.3f %10.3f" $clock $part $flat $value [expr {$value - $flat}]]
}
set file [open $rows_file w]
puts $file [join $table "\n"]
close $file
puts [join $table "\n"]
if {$failures} {
    puts "compare_views: $failures of [llength $rows] figures at $corner in $mode differ by more than [expr {round($limit * 1000)}] ps"
    exit 1
}
puts "compare_views: every figure at $corner in $mode within [expr {round($limit * 1000)}] ps of flat timing"
