# The per-lane AFE window margins at one corner, under the constraints' AFE driver and each end of the driver range.
# The functional SDC already holds the 0.2 ns margin inside the window, so each lane needs slack of 0 or more
# on both sides, over its rising- and falling-edge capture, under every driver. Under sg13g2_buf_1 and
# sg13g2_buf_16 each lane's slack must also stay within 10 ps of its own slack under the constraints' driver.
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
set afe_ports [get_ports [linsert $lanes 0 rx_fclk]]

# Constraints' driver
# OpenSTA has no query for a port's driving cell, so the session's constraints are written out and read back.
set channel [file tempfile sdc_name afe_margins.sdc]
close $channel
write_sdc $sdc_name
set channel [open $sdc_name]
set text [read $channel]
close $channel
file delete $sdc_name
set drives {}
foreach line [split $text "\n"] {
    if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{X\} .*\[get_ports \{(.*)\}\]$} $line -> cell ports]} {
        foreach port $ports { dict set drives $port $cell }
    }
}
set own_driver {}
foreach port [linsert $lanes 0 rx_fclk] {
    if {![dict exists $drives $port]} { error "afe_margins: the constraints give $port no driving cell on pin X" }
    lappend own_driver [dict get $drives $port]
}
if {[llength [lsort -unique $own_driver]] != 1} {
    error "afe_margins: the constraints drive rx_fclk and the lanes with different cells ([join $own_driver {, }])"
}
set own_driver [lindex $own_driver 0]

# Each driver in turn
# The constraints' driver goes first, as read, so that the range's ends are compared with the signed-off figures.
set rows {}
set failures 0
set own_slacks {}
foreach driver [list $own_driver sg13g2_buf_1 sg13g2_buf_16] own {1 0 0} {
    if {!$own} { set_driving_cell -lib_cell $driver -pin X $afe_ports }
    foreach lane $lanes {
        lassign [worst [get_ports $lane] max] setup setup_end
        lassign [worst [get_ports $lane] min] hold hold_end
        set below {}
        if {$setup < 0.0} { lappend below setup }
        if {$hold < 0.0} { lappend below hold }
        set drifted {}
        if {$own} {
            dict set own_slacks $lane [list $setup $hold]
            set shifts [list - -]
        } else {
            set shifts {}
            foreach side {setup hold} slack [list $setup $hold] own_slack [dict get $own_slacks $lane] {
                set shift [expr {1000.0 * ($slack - $own_slack)}]
                lappend shifts [format %+.1f $shift]
                if {abs($shift) > 10.0} { lappend drifted $side }
            }
        }
        set why {}
        if {[llength $below]} { lappend why "[join $below { and }] slack below 0" }
        if {[llength $drifted]} { lappend why "[join $drifted { and }] shift over 10 ps" }
        if {[llength $why]} { incr failures }
        set verdict [expr {[llength $why] ? "FAIL  [join $why {, }]" : "PASS"}]
        lappend rows [format "%-12s %-5s %-14s %7.3f %7.3f %8s %8s  %-37s %-37s %s" $lane $corner \
            [expr {$own ? "$driver*" : $driver}] $setup $hold {*}$shifts $setup_end $hold_end $verdict]
    }
}

set file [open $::env(ROWS) w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
puts [expr {$failures ? "afe_margins: $failures rows fail at $corner" : "afe_margins: every lane holds its margin under every driver at $corner"}]
if {$failures} { exit 1 }
