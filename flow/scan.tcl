# Full scan: flop replacement after the floorplan and chain stitching after the first global placement.

set scan_chains 8

proc scan_twin {master} {
    switch $master {
        sg13g2_dfrbpq_1 { return sg13g2_sdfrbpq_1 }
        sg13g2_dfrbpq_2 { return sg13g2_sdfrbpq_2 }
        sg13g2_dfrbp_1 { return sg13g2_sdfrbp_1 }
        sg13g2_dfrbp_2 { return sg13g2_sdfrbp_2 }
    }
    return ""
}

proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The flop keeps its name and pins; the swap needs a new instance because the twin has two more pins
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops replaced by their scan twins"
}

# {port inverted} of the clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {} }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverted] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return {} }
        }
    }
    return {}
}

# A flop that takes its data from another clock's flop, a port or a tie cell is a synchronizer's first stage
proc is_first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} { return 1 }
    if {[is_scan_flop $source]} {
        set other [clock_root [$source findITerm CLK]]
        if {[lindex $other 0] ne [lindex $root 0]} { return 1 }
    }
    return 0
}

# Rows of 40 um, alternate rows run right to left, so that a chain is one strip of short hops
proc snake_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 40.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc new_cell {master name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

# Chains are ordered by clock domain: falling-edge AFE flops first (a falling-edge flop behind a rising one
# would only act as a latch), then the rest of rx_fclk, clk_core, and clk_apb last. Where a chain passes from
# one clock tree to the next, a lockup latch on the launching clock holds the bit for the half cycle that the
# trees can differ by.
proc stitch_scan_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set groups [dict create rx_fclk,1 {} rx_fclk,0 {} clk_core,0 {} clk_apb,0 {}]
    set root_of {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![llength $root]} { error "scan: no clock port reaches [$inst getName]" }
        lassign $root port inverted
        if {![dict exists $groups $port,$inverted]} { error "scan: [$inst getName] is clocked by $port with inversion $inverted" }
        dict lappend groups $port,$inverted $inst
        dict set root_of [$inst getName] $root
    }
    set ordered {}
    dict for {key insts} $groups { lappend ordered {*}[snake_order $insts] }
    set total [llength $ordered]
    if {[llength [dict get $groups rx_fclk,1]] > $total / $scan_chains} { error "scan: falling-edge flops do not fit at the head of one chain" }

    set tie_net ""
    set latches 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        set cells [lrange $ordered $first $last]

        # No chain may end on a synchronizer's first stage: its output would then reach a port as well
        set end [expr {[llength $cells] - 1}]
        while {$end > 0 && [is_first_stage [lindex $cells $end] [dict get $root_of [[lindex $cells $end] getName]]]} { incr end -1 }
        if {$end == 0} { error "scan: chain $chain holds only synchronizer stages" }
        set cells [concat [lrange $cells 0 [expr {$end - 1}]] [lrange $cells [expr {$end + 1}] end] [list [lindex $cells $end]]]

        set previous [port_net "scan_in\[$chain\]"]
        set previous_inst ""
        foreach inst $cells {
            set root [dict get $root_of [$inst getName]]
            if {$previous_inst ne "" && [lindex [dict get $root_of [$previous_inst getName]] 0] ne [lindex $root 0]} {
                if {$tie_net eq ""} {
                    set tie [new_cell sg13g2_tiehi scan_lockup_tie $inst]
                    set tie_net [new_net scan_lockup_tie_net]
                    [$tie findITerm L_HI] connect $tie_net
                }
                set latch [new_cell sg13g2_dllrq_1 scan_lockup_$chain\_$latches $previous_inst]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $tie_net
                set previous [new_net scan_lockup_$chain\_$latches\_q]
                [$latch findITerm Q] connect $previous
                incr latches
            }
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [new_net scan_chain_$chain\_[$inst getId]]
                [$inst findITerm Q] connect $previous
            }
            set previous_inst $inst
        }

        # The netlist drives scan_out from a constant until now
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$out eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
        set old [$out getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
            }
            $out disconnect
            if {[$old getITermCount] == 0} { odb::dbNet_destroy $old }
        }
        $out connect [[$previous_inst findITerm Q] getNet]
        puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $cells] [[lindex $cells 0] getName] [$previous_inst getName]]
    }

    # Constant drivers that fed only the old scan outputs
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getName] eq "scan_lockup_tie"} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    puts "scan: $scan_chains chains over $total flops, $latches lockup latches"
}
