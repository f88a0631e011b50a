# Worst setup path of each path class at one corner, split into the parts of the plan's timing budgets, and
# the clk_core endpoints by setup slack.
# ROUTED_DEF=... SPEF=... CORNER=slow|fast ROWS=classes.txt [CORE_PERIOD=ns] openroad -exit -no_init scripts/path_classes.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "path_classes: unknown corner $corner" }
}
foreach file [list $::env(ROUTED_DEF) $::env(SPEF)] {
    if {![file exists $file]} { error "path_classes: no file $file" }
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

# Classes: name, start pins or ports, end pins. An empty start means any.
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set classes [list \
    sram_read $sram_outputs {} \
    csr_to_tracker [get_pins -hierarchical u_csr.lat*/CLK] [get_pins -hierarchical u_drift_tracker.product*/D] \
    sequencer_multiply [get_pins -hierarchical u_sequencer.multiplier*/CLK] [get_pins -hierarchical u_sequencer.product*/D] \
    tracker_product [get_pins -hierarchical u_drift_tracker.error*/CLK] [get_pins -hierarchical u_drift_tracker.product*/D] \
    tracker_delay [get_pins -hierarchical u_drift_tracker.product*/CLK] \
        [concat [get_pins -hierarchical u_drift_tracker.delay*/D] [get_pins -hierarchical u_drift_tracker.integ*/D]] \
    rotation [get_pins -hierarchical u_tx_history.g_bank*.dout_word*/CLK] [get_pins -hierarchical u_tx_history.taps*/D] \
    bank_address [get_pins -hierarchical u_drift_tracker.delay*/CLK] \
        [concat [get_pins -hierarchical u_tx_history.g_bank*.read_address*/D] [get_pins -hierarchical u_tx_history.g_bank*.read_enable*/D] \
        [get_pins -hierarchical u_tx_history.g_bank*.u_read_gate.gate_cell/GATE]] \
    afe_lanes [get_ports {afe_data[*]}] {} \
    tx_inputs [get_ports {tx_ref[*] tx_valid}] {} \
    canceller_inputs [get_ports {ec_err[*] ec_err_valid}] {} \
    canceller_outputs {} [get_ports {ec_ref[*] ec_ref_valid}] \
]

# Manhattan distance in um between the cells of a path's first and last pins, or - where either is a port
proc span {first last} {
    set places {}
    foreach pin [list $first $last] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { return "-" }
        set box [[$iterm getInst] getBBox]
        lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $places x0 y0 x1 y1
    format %.0f [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

set rows {}
set missing 0
foreach {name from to} $classes {
    if {![llength $from] && ![llength $to]} { error "path_classes: class $name names no pin" }
    set options [list -path_delay max -group_path_count 1]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        lappend rows [format "%-20s no path found" $name]
        incr missing
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set points [get_property $end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    # Cell and wire delays along the data path, the first point being the launch pin
    set cell_delay 0.0
    set wire_delay 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input"} {
            set wire_delay [expr {$wire_delay + $step}]
        } else {
            set cell_delay [expr {$cell_delay + $step}]
        }
        set previous $point
    }
    set required [expr {$end_arrival + $slack}]
    set levels [expr {([llength $points] - 1) / 2}]
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    lappend rows [format "%-20s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %5d %6s  %s -> %s" $name $slack $start_arrival $cell_delay \
        $wire_delay $end_arrival $required $levels [span $first $last] [get_full_name $first] [get_full_name $last]]
}

# The rotation and the bank addresses bank by bank, since the farthest bank need not be the worst
set bank_rows {}
proc of_bank {pins bank} {
    set kept {}
    foreach pin $pins {
        if {[regexp "g_bank\\\\?\\\[$bank\\\\?\\\]" [get_full_name $pin]]} { lappend kept $pin }
    }
    return $kept
}
set all_dout [get_pins -hierarchical u_tx_history.g_bank*.dout_word*/CLK]
set all_address [concat [get_pins -hierarchical u_tx_history.g_bank*.read_address*/D] \
    [get_pins -hierarchical u_tx_history.g_bank*.read_enable*/D] [get_pins -hierarchical u_tx_history.g_bank*.u_read_gate.gate_cell/GATE]]
for {set bank 0} {$bank < 8} {incr bank} {
    set dout [of_bank $all_dout $bank]
    set address [of_bank $all_address $bank]
    if {![llength $dout] || ![llength $address]} { error "path_classes: no DOUT or read address registers of bank $bank" }
    set row [format "  bank %d" $bank]
    foreach {from to} [list $dout [get_pins -hierarchical u_tx_history.taps*/D] [get_pins -hierarchical u_drift_tracker.delay*/CLK] $address] {
        set end [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
        if {$end eq ""} { error "path_classes: no path in bank $bank" }
        set points [get_property $end points]
        append row [format "  %8.3f %6s" [get_property $end slack] [span [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin]]]
    }
    lappend bank_rows $row
}

# clk_core endpoints by setup slack, for the spare cells' budget
set bounds {0.2 0.4 0.6 0.85 1.2}
set counts [lrepeat [expr {[llength $bounds] + 1}] 0]
set ends [find_timing_paths -path_delay max -to [all_registers -clock clk_core -data_pins] -endpoint_path_count 1 \
    -group_path_count 100000 -slack_max 1.2]
set groups {}
foreach end $ends {
    set slack [get_property $end slack]
    set bin 0
    while {$bin < [llength $bounds] && $slack >= [lindex $bounds $bin]} { incr bin }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
    # Registers below the spare budget by name, bit indices and synthesis' suffix taken off
    if {$slack < 0.85} {
        set register [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        regsub -all {\\?\[[0-9]+\\?\]} $register {} register
        regsub {\$_.*$} $register {} register
        dict incr groups "$bin $register"
    }
}
set registers [llength [all_registers -clock clk_core -data_pins]]

set file [open $::env(ROWS) w]
puts $file [format "Worst setup path of each class at the %s corner, period %s ns, ns (scripts/path_classes.tcl)" $corner \
    [get_property [get_clocks clk_core] period]]
puts $file "Arrivals count from the launching clock edge; cells and wires add up the data path from its first pin; span is\nthe Manhattan distance in um between its first and last cell."
# The slack of each class on a baseline layout, from that layout's report of this script, set beside this one's
set baseline {}
if {[info exists ::env(BASELINE)] && $::env(BASELINE) ne ""} {
    if {![file readable $::env(BASELINE)]} { error "path_classes: cannot read the baseline $::env(BASELINE)" }
    set section ""
    foreach line [split [read [open $::env(BASELINE)]] "\n"] {
        if {[regexp {^Worst setup path of each class at the (\w+) corner} $line -> section]} continue
        if {$section eq $corner && [regexp {^(\w+)\s+(-?[0-9.]+)\s} $line -> name slack]} { dict set baseline $name $slack }
    }
    if {![dict size $baseline]} { error "path_classes: no $corner corner classes in the baseline $::env(BASELINE)" }
    set rows [lmap row $rows {
        set name [lindex $row 0]
        set before "-"
        if {[dict exists $baseline $name]} { set before [dict get $baseline $name] }
        string cat [string range $row 0 28] [format " %8s" $before] [string range $row 29 end]
    }]
    puts $file "The baseline column is the same class's slack in $::env(BASELINE)."
}
set columns [list class slack]
if {[dict size $baseline]} { lappend columns baseline }
lappend columns start cells wires arrival required stages span "start -> end"
puts $file [format "%-20s %8s[expr {[dict size $baseline] ? { %8s} : {}}] %8s %8s %8s %8s %8s %5s %6s  %s" {*}$columns]
puts $file [join $rows "\n"]
puts $file ""
puts $file "Rotation and bank address by bank: worst slack in ns and its span in um"
puts $file [format "  %6s  %8s %6s  %8s %6s" bank rotation span address span]
puts $file [join $bank_rows "\n"]
puts $file ""
puts $file "clk_core data pins by setup slack (of $registers; the rest have 1.2 ns or more):"
set low "-inf"
foreach bound $bounds count [lrange $counts 0 end-1] {
    puts $file [format "  %6s to %4s ns: %d" $low $bound $count]
    set low $bound
}
puts $file "Registers under 0.85 ns, by slack band and name:"
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key bin register
    set low [expr {$bin ? [lindex $bounds [expr {$bin - 1}]] : "-inf"}]
    puts $file [format "  %6s to %4s ns: %4d  %s" $low [lindex $bounds $bin] [dict get $groups $key] $register]
}
close $file
puts [join $rows "\n"]
if {$missing} {
    puts "path_classes: FAIL, $missing classes have no path"
    exit 1
}
puts "path_classes: PASS, [expr {[llength $classes] / 3}] classes reported at $corner"
