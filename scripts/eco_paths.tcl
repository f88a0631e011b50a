# Setup and hold of the paths that a metal-only change made, at one corner, on the routed layout and sign-off's
# parasitics: the worst path through every data pin that the change rewired, but pins moved onto a tie. A slack
# below zero fails.
# ROUTED_DEF=... SPEF=... CORNER=slow|fast MAP_REPORT=map.rpt ROWS=eco_slow.tsv openroad -exit -no_init scripts/eco_paths.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner $::env(CORNER)
switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "eco_paths: unknown corner $corner" }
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

# Rewired pins, from the stage's record: "  CELL/PIN: OLD -> NEW". A pin moved onto a tie has no path.
set pins {}
set record [open $::env(MAP_REPORT)]
foreach line [split [read $record] "\n"] {
    if {![regexp {^  (\S+)/(\w+): \S+ -> (\S+)$} $line -> cell pin net]} continue
    if {[string match *_low $net]} continue
    lappend pins "$cell/$pin"
}
close $record
if {![llength $pins]} { error "eco_paths: no rewired pin in $::env(MAP_REPORT)" }

# Each path through a rewired input pin, to its worst endpoint, once for setup and once for hold
set rows {}
set failures 0
set seen {}
foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "eco_paths: no pin $name in the layout" }
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {/(CLK|SCE|SCD|RESET_B)$} $name]} continue
    # A setup path must exist; hold can be cut where the pin's paths start in another clock's registers
    foreach side {max min} {
        set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
        if {![llength $paths] && $side eq "max"} { error "eco_paths: no setup path through $name" }
        if {![llength $paths]} {
            lappend rows [format "%-34s %-5s %-5s %8s  %-4s %s" $name $corner hold - - "no hold check: every path through it is a crossing that the constraints bound for setup alone"]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set ok [expr {$slack >= 0.0}]
        if {!$ok} { incr failures }
        lappend rows [format "%-34s %-5s %-5s %8.3f  %-4s %s -> %s" $name $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            $slack [expr {$ok ? "PASS" : "FAIL"}] $start $end]
    }
}
set file [open $::env(ROWS) w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
puts [expr {$failures ? "eco_paths: $failures paths fail at $corner" : "eco_paths: every path of the change holds at $corner"}]
if {$failures} { exit 1 }
