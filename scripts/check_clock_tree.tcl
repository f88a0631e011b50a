# Holds the routed clk_core tree to the plan at the slow corner: insertion delay at most 2.7 ns and skew at most
# 0.6 ns over every sink, the SRAM clock pins included.
# ROUTED_DEF=... SPEF=slow.spef REPORT=clock_tree.rpt openroad -exit -no_init scripts/check_clock_tree.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set insertion_limit 2.7
set skew_limit 0.6

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Sinks: the registers' clock pins, and every clock pin of every SRAM
set sinks {}
foreach pin [all_registers -rise_clock clk_core -clock_pins] { dict set sinks [get_full_name $pin] $pin }
set sram_pins 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        dict set sinks [get_full_name $pin] $pin
        incr sram_pins
    }
}
if {$sram_pins != 17} { error "check_clock_tree: found $sram_pins SRAM clock pins on clk_core, expected 17" }
if {[dict size $sinks] < 1000} { error "check_clock_tree: only [dict size $sinks] clk_core sinks" }

# Late arrival of the rising edge at each sink, derates included
set latest {}
set earliest {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "check_clock_tree: no clock arrival at $name" }
    if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list $name $arrival] }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $name $arrival] }
}
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]

set failures 0
set lines {}
lappend lines [format "clk_core, slow corner, %d sinks (%d SRAM clock pins)" [dict size $sinks] $sram_pins]
lappend lines [format "latest   %.3f ns at %s" {*}[lreverse $latest]]
lappend lines [format "earliest %.3f ns at %s" {*}[lreverse $earliest]]
foreach {name value limit} [list insertion_delay $insertion $insertion_limit skew $skew $skew_limit] {
    set ok [expr {$value <= $limit}]
    if {!$ok} { incr failures }
    lappend lines [format "%s %s: %.3f ns, limit %.1f ns" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
}
# Read registers against their macro's clock
# Each SRAM's read path has the whole period less the access, so the clock of its read registers must not come
# earlier than the macro's: the earliest arrival at the registers that its read data drives, early derate,
# less the latest at its read clock pin, late derate, must lie within the plan's 0 to 0.3 ns.
set offset_low 0.0
set offset_high 0.3
set offsets {}
set data_pins {}
foreach pin [all_registers -data_pins] { dict set data_pins [get_full_name $pin] 1 }
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set clock_pin ""
    foreach name {B_CLK A_CLK} {
        set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"]
        if {[llength $pin]} { set clock_pin $pin; break }
    }
    if {$clock_pin eq ""} { error "check_clock_tree: no read clock pin on [get_full_name $inst]" }
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    set register_arrival ""
    set registers 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {![dict exists $data_pins [get_full_name $load]]} continue
            set clock [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"]
            if {![llength $clock]} { error "check_clock_tree: no CLK pin on the register of [get_full_name $load]" }
            set arrival [get_property [lindex $clock 0] arrival_min_rise]
            if {![string is double -strict $arrival]} { error "check_clock_tree: no clock arrival at [get_full_name [lindex $clock 0]]" }
            if {$register_arrival eq "" || $arrival < $register_arrival} { set register_arrival $arrival }
            incr registers
        }
    }
    if {!$registers || ![string is double -strict $macro_arrival]} { error "check_clock_tree: no read registers or no clock arrival for [get_full_name $inst]" }
    lappend offsets [list [get_full_name $inst] [expr {$register_arrival - $macro_arrival}] $macro_arrival $register_arrival $registers]
}
if {[llength $offsets] != 9} { error "check_clock_tree: found [llength $offsets] SRAMs, expected 9" }
foreach entry [lsort -real -index 1 $offsets] {
    lassign $entry name offset macro_arrival register_arrival registers
    set ok [expr {$offset >= $offset_low && $offset <= $offset_high}]
    if {!$ok} { incr failures }
    lappend lines [format "%s read_clock_offset %+.3f ns (registers %.3f, macro %.3f; %d read registers), limits %.1f to %.1f ns: %s" \
        [expr {$ok ? "PASS" : "FAIL"}] $offset $register_arrival $macro_arrival $registers $offset_low $offset_high $name]
}

set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts [expr {$failures ? "check_clock_tree: $failures failed" : "check_clock_tree: all passed"}]
if {$failures} { exit 1 }
