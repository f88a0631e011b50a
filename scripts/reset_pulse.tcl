# The shortest rx_rst_n pulse that every asynchronous reset pin in its fan-out sees, at one corner
# ROUTED_DEF=... SPEF=... CORNER=slow|fast ROWS=reset_slow.tsv PULSE=1.0 openroad -exit -no_init scripts/reset_pulse.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
set pulse $::env(PULSE)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "reset_pulse: unknown corner $corner" }
}
foreach name {ROUTED_DEF SPEF} {
    if {![file isfile $::env($name)]} { error "reset_pulse: no file $::env($name) ($name)" }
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
# The constraints leave the port's early paths untimed, and the release edge is wanted early.
unset_path_exceptions -hold -from [get_ports rx_rst_n]

# Sequential cells, their asynchronous pins and the minimum pulse width of each
# The timer's pulse-width report lists no check in this OpenROAD version, so the tables are read from the Liberty
# here. A pin that the ff or latch group names as clear or preset is asynchronous; the table of the pulse that
# asserts it is fall_constraint for an active-low pin.
set file [open $platform/lib/$cells.lib]
set liberty [read $file]
close $file
set starts [lmap pair [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)\s*\{} $liberty] { lindex $pair 0 }]
if {[llength $starts] < 50} { error "reset_pulse: found [llength $starts] cells in $cells.lib" }
lappend starts [string length $liberty]
set sequential [dict create]
set combinational [dict create]
set widths [dict create]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set body [string range $liberty [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> cell
    if {![regexp {\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell} $body]} {
        dict set combinational $cell 1
        continue
    }
    dict set sequential $cell {}
    foreach {- kind expression} [regexp -all -inline {\n\s*(clear|preset)\s*:\s*"([^"]+)"} $body] {
        set active_low [regexp {^!|'$} $expression]
        set pin [string map {! "" ' ""} $expression]
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin]} { error "reset_pulse: $cell $kind \"$expression\" is no single pin" }
        set at [string first "pin ($pin)" $body]
        if {$at < 0} { set at [string first "pin (\"$pin\")" $body] }
        if {$at < 0} { error "reset_pulse: $cell has no pin $pin" }
        set pin_body [string range $body $at end]
        regexp -indices {\n\s*(pin|ff|latch|bus)\s*\(} [string range $pin_body 10 end] next
        if {[info exists next]} { set pin_body [string range $pin_body 0 [expr {[lindex $next 0] + 9}]]; unset next }
        set table [expr {$active_low ? "fall_constraint" : "rise_constraint"}]
        set pattern {timing_type\s*:\s*min_pulse_width\s*;\s*}
        append pattern $table {\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\([\s\\]*"([^"]+)"}
        if {![regexp $pattern $pin_body -> slews limits]} {
            error "reset_pulse: no $table min_pulse_width table on $cell/$pin in $cells.lib"
        }
        set slews [split [string map {" " ""} $slews] ,]
        set limits [split [string map {" " ""} $limits] ,]
        if {[llength $slews] < 2 || [llength $slews] != [llength $limits]} {
            error "reset_pulse: unparsed min_pulse_width table on $cell/$pin"
        }
        foreach value [concat $slews $limits] {
            if {![string is double -strict $value]} { error "reset_pulse: unparsed value \"$value\" on $cell/$pin" }
        }
        dict set widths $cell $pin [list $active_low $slews $limits]
    }
}
if {![dict exists $widths sg13g2_dfrbp_1 RESET_B]} { error "reset_pulse: no reset table found for sg13g2_dfrbp_1" }

# Table value at a slew, linear between points and beyond the ends
proc lookup {slews limits slew} {
    set last [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    set x0 [lindex $slews $index]
    set x1 [lindex $slews [expr {$index + 1}]]
    set y0 [lindex $limits $index]
    set y1 [lindex $limits [expr {$index + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Fan-out of the port through combinational cells, to the first sequential cell on each branch
set port [get_ports rx_rst_n]
if {![llength $port]} { error "reset_pulse: no port rx_rst_n" }
set reset_pins {}
set data_pins 0
set other_pins 0
set terminal [[ord::get_db_block] findBTerm rx_rst_n]
if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} { error "reset_pulse: rx_rst_n has no net" }
set queue [list [get_nets [[$terminal getNet] getName]]]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        set terminal [get_property $pin lib_pin_name]
        if {[dict exists $widths $cell $terminal]} {
            lappend reset_pins $pin
        } elseif {[dict exists $sequential $cell]} {
            incr data_pins
        } elseif {[dict exists $combinational $cell]} {
            foreach output [get_pins -of_objects $instance] {
                if {[get_property $output direction] eq "output"} {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next]} { lappend queue $next }
                }
            }
        } else {
            incr other_pins
        }
    }
}
if {![llength $reset_pins]} { error "reset_pulse: no asynchronous set or reset pin in the fan-out of rx_rst_n" }

# Arrival of one port edge at one pin edge, from the port's own arrival
proc edge_delay {port from pin to path_delay} {
    set ends [find_timing_paths -${from}_from $port -${to}_to $pin -path_delay $path_delay -unconstrained]
    if {![llength $ends]} { return {} }
    set points [get_property [lindex $ends 0] points]
    set start [get_property [lindex $points 0] arrival]
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $port]} { set start [get_property $point arrival] }
    }
    return [expr {[get_property [lindex $points end] arrival] - $start}]
}

# Each pin's need: the pulse at the pin is W + d_release - d_assert, and must reach the pin's minimum width.
# Assertion is taken late and release early, with the constraints' derates, and the table at the pin's
# worse slew of the two edges.
set rows {}
set blocked {}
set worst {}
foreach pin $reset_pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lassign [dict get $widths $cell [get_property $pin lib_pin_name]] active_low slews limits
    set assert [expr {$active_low ? "fall" : "rise"}]
    set release [expr {$active_low ? "rise" : "fall"}]
    set d_assert [edge_delay $port fall $pin $assert max]
    set d_release [edge_delay $port rise $pin $release min]
    if {$d_assert eq "" && $d_release eq ""} {
        lappend blocked $name
        continue
    }
    if {$d_assert eq "" || $d_release eq ""} {
        error "reset_pulse: $name is reached by only one edge of rx_rst_n"
    }
    set slew [expr {max([get_property $pin slew_max_fall], [get_property $pin slew_max_rise])}]
    set width [lookup $slews $limits $slew]
    set need [expr {$width + $d_assert - $d_release}]
    lappend rows [format "%-44s %-16s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f" $name $cell $corner $d_assert $d_release \
        $slew $width $need]
    if {$worst eq "" || $need > [lindex $worst 0]} { set worst [list $need $name] }
}
if {![llength $rows]} { error "reset_pulse: no reset pin in the fan-out of rx_rst_n is reached in functional mode" }

set file [open $::env(ROWS) w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
puts "reset_pulse: reset pins [llength $rows], pins that neither edge reaches in functional mode [llength $blocked], register data pins $data_pins"
if {$other_pins} { puts "reset_pulse: $other_pins pins of cells without a Liberty function reached, not followed" }
lassign $worst need name
if {$need > $pulse} {
    puts [format "reset_pulse: FAIL at %s, a pulse of %.3f ns is needed at %s, more than the %.3f ns guaranteed" \
        $corner $need $name $pulse]
    exit 1
}
puts [format "reset_pulse: PASS at %s, worst %.3f ns at %s, within the %.3f ns guaranteed" $corner $need $name $pulse]
