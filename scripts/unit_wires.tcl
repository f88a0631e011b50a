# Distance and switching power of the links between units that placement may stretch (the ec_ref output
# register, the rotation register, the bank read addresses and the receive path), from a placed or clock-tree
# DEF with wires estimated from placement.
# PLACED_DEF=build/dalry_eca/place.def ACTIVITY=.../activity/activity.tcl REPORT=unit_wires.rpt \
#   openroad -exit -no_init scripts/unit_wires.tcl
# ACTIVITY is sign-off's record of the workload's activity per pin (transitions per second, duty), read as data.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set supply 1.2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib }
read_def $::env(PLACED_DEF)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
array set keys {}
set scene [sta::parse_scene_or_default keys]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Workload activity
# Each line of the record sets one pin's toggle rate and duty; pins are named instance.pin with no escapes.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
set rates 0
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line; incr rates }
}
close $file
if {$rates < 1000} { error "unit_wires: only $rates pin activities in $::env(ACTIVITY)" }

proc plain {name} { string map {\\ {}} $name }
proc iterm_key {iterm} { return "[plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]" }

# Kinds of instance
# Registers, latches, clock gates and macros end a walk through logic; buffers and delay cells pass the
# activity of their input on.
proc is_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    regexp {^sg13g2_(s?dfr|sdf|df|dll|dlh|s?lgcp|tie)} [$master getName]
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }
proc is_antenna {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_place {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Toggle rate of a net: its driver's, else the input of the repeater that drives it, else any load's
proc net_rate {net {depth 0}} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set key [iterm_key $driver]
        if {[info exists ::so::activity($key)]} { return [lindex $::so::activity($key) 0] }
        set inst [$driver getInst]
        if {[is_repeater $inst] && $depth < 20} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { return [net_rate [$iterm getNet] [expr {$depth + 1}]] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[info exists ::so::activity([plain [$bterm getName]])]} { return [lindex $::so::activity([plain [$bterm getName]]) 0] }
    }
    foreach iterm [$net getITerms] {
        set key [iterm_key $iterm]
        if {[info exists ::so::activity($key)]} { return [lindex $::so::activity($key) 0] }
    }
    return ""
}

# Registers by pattern, with their data output or input pin
proc registers {pattern {except {}}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [plain [$inst getName]]]} continue
        if {[llength [lmap other $except { if {[string match $other [plain [$inst getName]]]} { set other } else continue }]]} continue
        if {![regexp {^sg13g2_(s?dfr|sdf|df)} [[$inst getMaster] getName]]} continue
        lappend found $inst
    }
    if {![llength $found]} { error "unit_wires: no register matches $pattern" }
    return $found
}
proc register_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return $iterm
}

# Forward walk from a register's Q through logic to the next registers, macros and ports. Returns the nets
# passed and the places of the pins where it ended.
proc walk_forward {inst} {
    set start [register_pin $inst Q]
    if {$start eq ""} { return {{} {}} }
    set todo [list [$start getNet]]
    set seen {}
    set ends {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [port_place $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[is_antenna $load]} continue
            if {[is_stop $load]} {
                # A scan input of the next flop in its chain is no data load
                if {[[$iterm getMTerm] getName] ni {SCD SCE}} { lappend ends [pin_place $iterm] }
                continue
            }
            foreach out [$load getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
        }
    }
    list [dict values $seen] $ends
}

# Backward walk from a register's D through logic to the registers, macros and ports that feed it
proc walk_backward {inst} {
    set start [register_pin $inst D]
    if {$start eq ""} { return {{} {}} }
    set todo [list [$start getNet]]
    set seen {}
    set ends {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend ends [port_place $bterm] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[is_stop $source]} { lappend ends [centre $source]; continue }
        foreach in [$source getITerms] {
            if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend todo [$in getNet] }
        }
    }
    list [dict values $seen] $ends
}

# One link: registers by pattern, walked forward from Q (out) or back from D (in). Reported: the registers'
# centroid, their distance to the far end of the link, and the nets' capacitance and switching power at the
# workload's toggle rates.
set lines {}
set totals {}
proc link {name pattern direction} {
    global lines scene supply totals
    set insts [registers $pattern]
    set nets {}
    set distances {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lassign [expr {$direction eq "out" ? [walk_forward $inst] : [walk_backward $inst]}] walked ends
        foreach net $walked { dict set nets [$net getName] $net }
        foreach end $ends { lappend distances [distance [list $x $y] $end] }
    }
    set count [llength $insts]
    set pins 0.0
    set wires 0.0
    set power 0.0
    set wire_power 0.0
    set unknown 0
    set delays 0
    set buffers 0
    foreach net [dict values $nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set master [[[$driver getInst] getMaster] getName]
            if {[string match sg13g2_dlygate* $master]} { incr delays } elseif {[string match sg13g2_buf_* $master]} { incr buffers }
        }
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} { error "unit_wires: timer has no net [$net getName]" }
        set pin [$sta_net pin_capacitance $scene max]
        set wire [$sta_net wire_capacitance $scene max]
        set rate [net_rate $net]
        if {$rate eq ""} { incr unknown; set rate 0.0 }
        set pins [expr {$pins + $pin}]
        set wires [expr {$wires + $wire}]
        set power [expr {$power + 0.5 * ($pin + $wire) * $supply * $supply * $rate}]
        set wire_power [expr {$wire_power + 0.5 * $wire * $supply * $supply * $rate}]
    }
    set distances [lsort -real $distances]
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0.0}]
    lappend lines [format "%-18s %-3s %4d regs at (%6.0f, %6.0f)  to far end %5.0f / %5.0f / %5.0f um (least, mean, most)  %4d nets, pins %7.1f fF, wires %7.1f fF, switching %7.1f uW (wires %7.1f uW)%s" \
        $name $direction $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [lindex $distances 0] $mean [lindex $distances end] [dict size $nets] [expr {$pins * 1e15}] [expr {$wires * 1e15}] \
        [expr {$power * 1e6}] [expr {$wire_power * 1e6}] [expr {$unknown ? ", $unknown nets without activity" : ""}]]
    lappend lines [format "%-22s buffers %d, delay cells %d on the way" "" $buffers $delays]
    dict set totals $name$direction [list [expr {$pins + $wires}] $power]
}

# Banks one by one: each bank's read-address registers against the pins of its own macro
proc bank_lines {} {
    global lines
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [registers u_tx_history.*read_address*]] {
        if {![regexp {g_bank\[([0-9]+)\]} [plain [$inst getName]] -> bank]} continue
        lassign [walk_forward $inst] walked ends
        lassign [centre $inst] x y
        foreach end $ends { lappend far($bank) [distance [list $x $y] $end] }
        lappend places($bank) [list $x $y]
    }
    foreach bank [lsort -integer [array names far]] {
        set xs [lmap place $places($bank) { lindex $place 0 }]
        set ys [lmap place $places($bank) { lindex $place 1 }]
        lappend lines [format "  bank %d: registers x %5.0f to %5.0f, y %5.0f to %5.0f, to the macro's pins %4.0f to %4.0f um" $bank \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
            [tcl::mathfunc::min {*}$far($bank)] [tcl::mathfunc::max {*}$far($bank)]]
    }
}

lappend lines "links of [file tail $::env(PLACED_DEF)], estimated wires, typical pins, switching 0.5 C V^2 at the workload's toggle rates, $supply V"

# Output register to the canceller ports, and the rounding behind it
link ec_ref *ec_ref* out
link ec_ref *ec_ref* in

# Rotation register to the interpolator's products
link taps u_tx_history.taps* out

# Bank read addresses to their macros, and the shared address logic behind them
link read_address u_tx_history.*read_address* out
link read_address u_tx_history.*read_address* in
bank_lines

# Receive path: capture to the FIFO entries, entries to the read register, read register to the decimator,
# decimator to the correlator
link capture u_afe_capture.sample* out
link fifo_entries u_rx_fifo.entries* out
link fifo_read u_rx_fifo.rd_data* out
link decimator u_rx_decimator.out_* out

# Centroids of the receive path's parts
# The FIFO's read side is every FIFO register but the entries and the write pointer.
foreach {name pattern except} {fifo_entries u_rx_fifo.entries* {} fifo_read_side u_rx_fifo.* {*entries* *writ*} decimator u_rx_decimator.* {} correlator_input u_coarse_correlator.x_* {}} {
    set xs {}
    set ys {}
    foreach inst [registers $pattern $except] { lassign [centre $inst] x y; lappend xs $x; lappend ys $y }
    lappend lines [format "  %-16s %4d regs, centroid (%5.0f, %5.0f), x %5.0f to %5.0f, y %5.0f to %5.0f" $name [llength $xs] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set capacitance 0.0
set power 0.0
dict for {name figures} $totals {
    set capacitance [expr {$capacitance + [lindex $figures 0]}]
    set power [expr {$power + [lindex $figures 1]}]
}
lappend lines [format "all links: %.2f pF, %.1f uW (a net shared by two links counts in each)" [expr {$capacitance * 1e12}] [expr {$power * 1e6}]]

# Every signal net of the block, the clock trees' nets aside, as the yardstick for the links above
set clock_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { dict set clock_nets [[$iterm getNet] getName] 1 }
    }
}
foreach port {clk_core rx_fclk clk_apb} { dict set clock_nets [[[$block findBTerm $port] getNet] getName] 1 }
set pins 0.0
set wires 0.0
set power 0.0
set unknown 0
set unknown_capacitance 0.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set pin [$sta_net pin_capacitance $scene max]
    set wire [$sta_net wire_capacitance $scene max]
    set pins [expr {$pins + $pin}]
    set wires [expr {$wires + $wire}]
    set rate [net_rate $net]
    if {$rate eq ""} {
        incr unknown
        set unknown_capacitance [expr {$unknown_capacitance + $pin + $wire}]
        continue
    }
    set power [expr {$power + 0.5 * ($pin + $wire) * $supply * $supply * $rate}]
}
lappend lines [format "block's signal nets: pins %.2f pF, wires %.2f pF, switching %.3f mW; %d nets (%.2f pF) without activity" \
    [expr {$pins * 1e12}] [expr {$wires * 1e12}] [expr {$power * 1e3}] $unknown [expr {$unknown_capacitance * 1e12}]]

if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file [join $lines "\n"]
    close $file
}
puts [join $lines "\n"]
