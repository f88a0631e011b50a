# Functional ECO on the routed 1.1 layout: the patch's cells and connections, new cells placed among fixed
# ones, new registers stitched into a scan chain, dead cells swept, and only the touched nets routed again.

set started [clock seconds]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Cells by name with master, place and orientation, fill apart; signal nets by their pins
proc cell_snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc net_snapshot {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
            [lmap bterm [$net getBTerms] { list PORT [$bterm getName] }]]]
    }
    return $nets
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional eco: no instance $name" }
    return $inst
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# Legalization of new cells among fixed ones
# The fill within a window of each new cell's place is taken out and every other cell is locked, so that only
# the new cells move. Where the legalizer finds no room, the window grows. Returns the count of fill cells taken
# out; the caller fills the rows again.
proc legalize_new {cells} {
    global block
    set names {}
    foreach inst $cells { dict set names [$inst getName] 1 }
    set removed 0
    foreach {reach rows} {30 4 60 8 120 16} {
        set windows [lmap inst $cells {
            lassign [$inst getLocation] x y
            list [expr {$x - [um $reach]}] [expr {$y - $rows * [um 3.78]}] [expr {$x + [um $reach]}] [expr {$y + $rows * [um 3.78]}]
        }]
        foreach fill [$block getInsts] {
            if {![string match sg13g2_fill* [[$fill getMaster] getName]]} continue
            set box [$fill getBBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    odb::dbInst_destroy $fill
                    incr removed
                    break
                }
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        set failed [catch {detailed_placement} message]
        foreach inst $locked { $inst setPlacementStatus PLACED }
        if {!$failed} { return $removed }
        puts "functional eco: no legal place within $reach um and $rows rows ($message)"
    }
    error "functional eco: the new cells found no legal place"
}

# Sourced by the repair stage for these procedures alone
if {[info exists ::functional_eco_procedures]} return

read_kit_lef
read_db $::env(BASE_ODB)
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
set eco_dir $::env(ECO_DIR)

set cells_before [cell_snapshot]
set nets_before [net_snapshot]

# A port's net as the layout has it: through the input buffer that is its only load
proc port_source {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "functional eco: no port $name" }
    set net [$bterm getNet]
    while {[$net getITermCount] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} break
        set net [[[$load getInst] getFirstOutput] getNet]
    }
    return $net
}

# Leaf nets of a clock port's tree, reached from the port through buffers and an even count of inverters
# alone, so that no clock gate lies on the way
proc plain_clock_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { }
            sg13g2_inv_* { set inverted [expr {!$inverted}] }
            default { return "" }
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} continue
    set port [plain_clock_port $net]
    if {$port ne ""} { dict set leaf_nets [$net getName] $port }
}

# The leaf net of the port's tree whose driver lies nearest, among those with room under the fanout limit
proc nearest_leaf {port place} {
    global block leaf_nets
    set best ""
    dict for {name root} $leaf_nets {
        if {$root ne $port} continue
        set net [$block findNet $name]
        if {[$net getITermCount] - 1 >= 8} continue
        set gap [distance [pin_center [$net getFirstOutput]] $place]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
    if {$best eq ""} { error "functional eco: no leaf net of $port with room" }
    return $best
}

# The global router follows every edit from here on
global_route -start_incremental

# Patch
# Every source but the clock is resolved before placement; the clock waits for the new register's place.
set patch_file $::env(ECO_PATCH)
set patch [open $patch_file]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set new_nets {}
set new_cells {}
set new_registers {}
set reconnected {}
set old_nets {}
set clock_pins {}
proc resolve {source target} {
    global block new_nets
    lassign $source kind
    switch $kind {
        net { return [dict get $new_nets [lindex $source 1]] }
        port { return [port_source [lindex $source 1]] }
        output {
            set iterm [find_iterm [find_inst [lindex $source 1]] [lindex $source 2]]
            if {[$iterm getNet] eq "NULL"} { error "functional eco: [lindex $source 1]/[lindex $source 2] drives no net" }
            return [$iterm getNet]
        }
        loads {
            set best ""
            foreach load [lrange $source 1 end] {
                set iterm [find_iterm [find_inst [lindex $load 0]] [lindex $load 1]]
                if {[$iterm getNet] eq "NULL"} continue
                set gap [expr {$target eq "" ? 0 : [distance [pin_center $iterm] [pin_center $target]]}]
                if {$best eq "" || $gap < $best_gap} { set best [$iterm getNet]; set best_gap $gap }
            }
            if {$best eq ""} { error "functional eco: none of the pins of $source has a net" }
            return $best
        }
        default { error "functional eco: source $source not understood" }
    }
}
foreach line $lines {
    switch [lindex $line 0] {
        net {
            set name [lindex $line 1]
            if {[$block findNet $name] ne "NULL"} { error "functional eco: net $name exists in the base" }
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        cell - register {
            lassign $line kind name master
            if {$kind eq "register"} {
                set master [scan_twin $master]
                if {$master eq ""} { error "functional eco: [lindex $line 2] has no scan twin" }
            }
            if {[$block findInst $name] ne "NULL"} { error "functional eco: instance $name exists in the base" }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "functional eco: no master $master" }
            dict set new_cells $name $inst
            if {$kind eq "register"} { lappend new_registers $inst }
        }
    }
}
foreach line $lines {
    switch [lindex $line 0] {
        connect {
            lassign $line kind name pin source
            set inst [find_inst $name]
            set iterm [find_iterm $inst $pin]
            if {[lindex $source 0] eq "clock"} {
                dict set clock_pins $name [list $pin [lindex $source 1]]
                continue
            }
            set net [resolve $source [expr {[dict exists $new_cells $name] ? "" : $iterm}]]
            if {![dict exists $new_cells $name]} {
                set old [$iterm getNet]
                if {$old ne "NULL"} { dict set old_nets [$old getName] 1 }
                $iterm disconnect
                lappend reconnected [list $name $pin]
            }
            $iterm connect $net
        }
        port {
            lassign $line kind name source
            set bterm [$block findBTerm $name]
            set old [$bterm getNet]
            if {$old ne "NULL"} { dict set old_nets [$old getName] 1 }
            $bterm disconnect
            $bterm connect [resolve $source ""]
            lappend reconnected [list PORT $name]
        }
        remove {
            set inst [find_inst [lindex $line 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set old_nets [[$iterm getNet] getName] 1 }
            }
            odb::dbInst_destroy $inst
        }
        net - cell - register { }
        default { error "functional eco: patch line not understood: $line" }
    }
}
puts "functional eco: [dict size $new_cells] cells and [dict size $new_nets] nets added, [llength $reconnected] pins of the base reconnected"

# Antenna diodes
# The routing stage put one diode beside each SRAM input pin. A reconnected SRAM pin takes the nearest diode of
# its old net along, while that net keeps one for each SRAM pin left on it.
proc diodes_of {net} {
    lmap iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }
}
proc macro_inputs_of {net} {
    llength [lmap iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
        set iterm
    }]
}
set diodes_moved 0
foreach item $reconnected {
    lassign $item name pin
    if {$name eq "PORT"} continue
    set iterm [find_iterm [find_inst $name] $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set best ""
    foreach old_name [dict keys $old_nets] {
        set old [$block findNet $old_name]
        if {$old eq "NULL"} continue
        set diodes [diodes_of $old]
        if {[llength $diodes] <= [macro_inputs_of $old]} continue
        foreach diode $diodes {
            set gap [distance [pin_center $diode] [pin_center $iterm]]
            if {$best eq "" || $gap < $best_gap} { set best $diode; set best_gap $gap }
        }
    }
    if {$best eq "" || $best_gap > [um 100]} continue
    $best disconnect
    $best connect [$iterm getNet]
    incr diodes_moved
}
puts "functional eco: $diodes_moved SRAM diodes moved with their pins"

# Sweep
# A gate whose output reaches nothing but diodes is taken out, and the nets behind it are looked at in turn.
set swept {}
set queue [dict keys $old_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getBTermCount] > 0} continue
    set live 0
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![string match sg13g2_antenna* [$master getName]]} {
            set live 1
        }
    }
    if {$live} continue
    # Spare cells and their ties stay for the next metal change
    if {$driver ne "" && ([[$driver getMaster] isBlock] || [is_scan_flop $driver] || [string match spare_* [$driver getName]])} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        odb::dbInst_destroy [$iterm getInst]
    }
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
        }
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "functional eco: [llength $swept] cells swept: [lsort $swept]"

# Places of the new cells
# Each new cell goes to the median of the pins it meets: the driver of each input and the loads of its output.
# A cell that meets only new cells follows them, so the places are found over a few rounds.
set places {}
proc neighbour_points {inst} {
    global places new_cells
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            set name [[$other getInst] getName]
            if {[dict exists $new_cells $name]} {
                if {[dict exists $places $name]} { lappend points [dict get $places $name] }
            } else {
                lappend points [pin_center $other]
            }
        }
    }
    return $points
}
proc median {values} {
    set values [lsort -integer $values]
    set count [llength $values]
    expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}
}
for {set round 0} {$round < 6} {incr round} {
    dict for {name inst} $new_cells {
        set points [neighbour_points $inst]
        if {![llength $points]} continue
        dict set places $name [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
    }
}
set core [$block getCoreArea]
dict for {name inst} $new_cells {
    if {![dict exists $places $name]} { error "functional eco: $name meets no placed pin" }
    lassign [dict get $places $name] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalization among locked cells
set fill_removed [legalize_new [dict values $new_cells]]
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "functional eco: %s %s at (%.2f %.2f), %.2f um from its aim" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] \
        [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}

# Clocks of the new registers
foreach inst $new_registers {
    set name [$inst getName]
    if {![dict exists $clock_pins $name]} { error "functional eco: $name has no clock in the patch" }
    lassign [dict get $clock_pins $name] pin port
    set leaf [nearest_leaf $port [$inst getLocation]]
    [find_iterm $inst $pin] connect $leaf
    dict set leaf_nets [$leaf getName] $port
    puts "functional eco: $name clocked from [$leaf getName], now [expr {[$leaf getITermCount] - 1}] sinks"
}

# Scan
# Each new register goes between two neighbouring flops of one chain that share its clock tree, so no lockup
# latch is needed and no chain's end changes. Hold buffers between the two stay ahead of the new register.
proc chain_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [expr {[[$driver getMTerm] getName] eq "Q" ? $inst : ""}] }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set stitched {}
foreach inst $new_registers {
    set port [plain_clock_port [[$inst findITerm CLK] getNet]]
    set place [$inst getLocation]
    set best ""
    foreach next [$block getInsts] {
        if {$next eq $inst || ![is_scan_flop $next]} continue
        if {[dict exists $new_cells [$next getName]] && [lsearch $stitched $next] < 0} continue
        if {[plain_clock_port [[$next findITerm CLK] getNet]] ne $port} continue
        set previous [chain_source [$next findITerm SCD]]
        if {$previous eq "" || [plain_clock_port [[$previous findITerm CLK] getNet]] ne $port} continue
        set gap [expr {[distance [$previous getLocation] $place] + [distance [$next getLocation] $place]}]
        if {$best eq "" || $gap < $best_gap} { set best [list $previous $next]; set best_gap $gap }
    }
    if {$best eq ""} { error "functional eco: no chain hop on $port for [$inst getName]" }
    lassign $best previous next
    set shift [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $shift
    set out [[$inst findITerm Q] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block scan_chain_eco_[$inst getId]]
        [$inst findITerm Q] connect $out
    }
    [$next findITerm SCD] connect $out
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    lappend stitched $inst
    puts "functional eco: [$inst getName] stitched between [$previous getName] and [$next getName]"
}

# Chains as they now run, from each scan input to its scan output, in the stitching lines of the flow's log.
# The step from one flop to the next may pass a lockup latch and the repair's strings of buffers and inverters,
# a dozen deep in places.
proc chain_step {net} {
    set start [$net getName]
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set found {}
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                    lappend found [list latch $inst]
                } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        if {[llength $found] == 1} { return [lindex $found 0] }
        if {[llength $found] > 1} { error "functional eco: the chain forks after $start" }
        set nets $next
    }
    error "functional eco: the chain stops after $start"
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set flops {}
    while 1 {
        lassign [chain_step $net] kind object
        if {$kind eq "port"} break
        if {$kind eq "flop"} { lappend flops $object }
        set net [[$object findITerm Q] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} { error "functional eco: chain $chain ends at $object" }
    set last [lindex $flops end]
    if {[is_first_stage $last [clock_root [$last findITerm CLK]]]} {
        error "functional eco: chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] [[lindex $flops 0] getName] [$last getName]]
    incr chained [llength $flops]
}
set scan_flops [llength [lmap inst [$block getInsts] { if {![is_scan_flop $inst]} continue; set inst }]]
if {$chained != $scan_flops} { error "functional eco: $chained of $scan_flops scan flops on the chains" }

# Refill and supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# What changed
set cells_after [cell_snapshot]
set nets_after [net_snapshot]
set added {}
set removed {}
set moved {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $cell} {
        lappend moved $name
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
if {[llength $moved]} { error "functional eco: cells of the base moved: $moved" }
set fill_count 0
foreach inst [$block getInsts] { if {[string match sg13g2_fill* [[$inst getMaster] getName]]} { incr fill_count } }

# Incremental routing of the nets whose pins changed
set rerouted {}
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "functional eco: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets to route,\
    $fill_removed fill cells taken out, at [expr {[clock seconds] - $started}] s"
global_route -end_incremental
detailed_route -output_drc $reports/functional_eco_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/functional_eco_antenna.rpt]
puts "functional eco: $antenna_count antenna violations"
check_placement -verbose

write_db $eco_dir/patch.odb

# What the repair stage may touch, and the record of the change
set touched [open $eco_dir/patch_touched.txt w]
foreach name $added { puts $touched [list cell $name] }
foreach name $rerouted { puts $touched [list net $name] }
close $touched
set report [open $eco_dir/patch.rpt w]
puts $report "Functional ECO of $::env(BASE_ODB) with $patch_file"
puts $report "Cells added: [llength $added]; removed: [llength $removed]; moved: [llength $moved]"
puts $report "Nets routed again: [llength $rerouted]"
puts $report "Fill cells taken out: $fill_removed; fill cells now: $fill_count"
puts $report "Antenna violations: $antenna_count"
foreach name [lsort $added] { puts $report "  added $name [lindex [dict get $cells_after $name] 0]" }
foreach name [lsort $removed] { puts $report "  removed $name [lindex [dict get $cells_before $name] 0]" }
foreach item $reconnected { puts $report "  reconnected [join $item /]" }
foreach name [lsort $rerouted] { puts $report "  routed again $name" }
close $report
puts "functional eco: done in [expr {[clock seconds] - $started}] s"
