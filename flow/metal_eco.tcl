# Metal-only ECO on the routed release layout: spare cells wired in by the change's map, touched nets routed again
set started [clock seconds]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_kit_lef
read_db $::env(BASE_ODB)
set_layers
set block [ord::get_db_block]
set eco_dir $::env(METAL_ECO_DIR)
set reports $::env(REPORTS)

# Snapshots
# Cells by name with master, place, orientation and status; signal nets by their pins
proc cell_snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
proc net_snapshot {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] { list [[$iterm getInst] getId] [[$iterm getMTerm] getName] }] \
            [lmap bterm [$net getBTerms] { list PORT [$bterm getName] }]]]
    }
    return $nets
}
set cells_before [cell_snapshot]
set nets_before [net_snapshot]

# Map commands
# The map names every cell and net by hand; these look them up and stop at the first name that is missing.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no instance $name" }
    return $inst
}
proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: $name has no pin $pin" }
    return $iterm
}
proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}
proc net_of {name pin} {
    set net [[find_iterm $name $pin] getNet]
    if {$net eq "NULL"} { error "metal eco: $name/$pin is on no net" }
    return [$net getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set used {}
set rewired {}
set changed_points {}

# use_spare SPARE: the spare and its tie become eco_<group>_<kind>_<n> and eco_<group>_<kind>_<n>_tie
proc use_spare {spare} {
    global used
    if {![regexp {^spare_([a-z]+[0-9]*)_([a-z0-9]+)_([0-9]+)$} $spare -> group kind number]} {
        error "metal eco: $spare is not named as a spare"
    }
    set inst [find_inst $spare]
    set tie [find_inst ${spare}_tie]
    set name eco_${group}_${kind}_${number}
    # spares and tie nets are dont_touch so that repair leaves them; a used one is logic from here on
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    set low [[$tie findITerm L_LO] getNet]
    if {$low ne "NULL"} { $low setDoNotTouch 0 }
    $inst rename $name
    $tie rename ${name}_tie
    dict set used $name [list $spare $group $kind [[$inst getMaster] getName]]
    return $name
}

# connect NAME PIN NET: the pin leaves its net, tie or logic, for NET
proc connect {name pin net_name} {
    global rewired
    set iterm [find_iterm $name $pin]
    set net [find_net $net_name]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    lappend rewired [list $name $pin $old_name $net_name]
}

# drive NAME PIN NET: a new net NET from an output that drove nothing
proc drive {name pin net_name} {
    global block rewired
    set iterm [find_iterm $name $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
        error "metal eco: $name/$pin already drives [[$iterm getNet] getName]"
    }
    if {[$block findNet $net_name] ne "NULL"} { error "metal eco: net $net_name exists" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
    lappend rewired [list $name $pin - $net_name]
    return $net_name
}

# reset_leaf NAME NET: of the buffer tree that NET belongs to, the leaf net nearest NAME that has room for one more
# pin under the kit's fanout limit of 8
proc buffer_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "metal eco: no root above [$net getName]"
}
proc reset_leaf {name net_name} {
    set place [centre [find_inst $name]]
    set nets [list [buffer_root [find_net $net_name]]]
    set best ""
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                continue
            }
            incr sinks
            lassign [centre $inst] x y
            set gap [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {![info exists nearest($net)] || $gap < $nearest($net)} { set nearest($net) $gap }
        }
        if {$sinks == 0 || [$net getITermCount] - 1 >= 8} continue
        if {$best eq "" || $nearest($net) < $best_gap} { set best $net; set best_gap $nearest($net) }
    }
    if {$best eq ""} { error "metal eco: no leaf of the tree of $net_name with room" }
    puts [format "metal eco: %s takes reset leaf %s, %d pins, %.1f um away" $name [$best getName] \
        [expr {[$best getITermCount] - 1}] [ord::dbu_to_microns $best_gap]]
    return [$best getName]
}

# tie_of NAME: the low net of a used spare's tie, for a constant elsewhere
proc tie_of {name} { net_of ${name}_tie L_LO }

# covers KIND POINT: the map's line for a changed point of the netlist comparison
proc covers {kind point args} {
    global changed_points
    dict set changed_points [list $kind $point] $args
}

# stitch NAME: a used spare flop goes into the chain between two neighbouring flops of its own clock tree. The
# earlier flop's scan output joins its SCD, its Q the later flop's SCD, and its SCE the later flop's enable net.
proc chain_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [expr {[[$driver getMTerm] getName] eq "Q" ? $inst : ""}] }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc stitch {name} {
    global block rewired
    set inst [find_inst $name]
    set root [clock_root [$inst findITerm CLK]]
    set place [centre $inst]
    set best ""
    foreach next [$block getInsts] {
        if {$next eq $inst || ![is_scan_flop $next] || [string match spare_* [$next getName]]} continue
        if {[clock_root [$next findITerm CLK]] ne $root} continue
        set previous [chain_driver [$next findITerm SCD]]
        if {$previous eq "" || [clock_root [$previous findITerm CLK]] ne $root} continue
        if {[is_first_stage $previous $root] || [is_first_stage $next $root]} continue
        lassign [centre $previous] px py
        lassign [centre $next] nx ny
        set gap [expr {abs($px - [lindex $place 0]) + abs($py - [lindex $place 1]) + abs($nx - [lindex $place 0]) + abs($ny - [lindex $place 1])}]
        if {$best eq "" || $gap < $best_gap} { set best [list $previous $next]; set best_gap $gap }
    }
    if {$best eq ""} { error "metal eco: no chain hop on the tree of $name" }
    lassign $best previous next
    set shift [[$next findITerm SCD] getNet]
    connect $name SCD [$shift getName]
    set out [[$inst findITerm Q] getNet]
    if {$out eq "NULL"} { set out [find_net [drive $name Q ${name}_q]] }
    connect [$next getName] SCD [$out getName]
    connect $name SCE [net_of [$next getName] SCE]
    puts [format "metal eco: %s stitched between %s and %s, %.1f um of chain" $name [$previous getName] [$next getName] \
        [ord::dbu_to_microns $best_gap]]
}

# The change
global_route -start_incremental
set map_file $::env(ECO_MAP)
source $map_file

# Every changed point of the comparison is covered by the map, and the map covers nothing else
set compared {}
set source [open $::env(ECO_DIFFERENCES)]
foreach line [split [string trim [read $source]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words end-3 end] eq {reads a new register}} { set words [lrange $words 0 end-4] }
    dict set compared [list [lindex $words 0] [join [lrange $words 1 end]]] 1
}
close $source
foreach point [dict keys $compared] {
    if {![dict exists $changed_points $point]} { error "metal eco: the map does not cover $point" }
}
foreach point [dict keys $changed_points] {
    if {![dict exists $compared $point]} { error "metal eco: the map covers $point, which the comparison does not list" }
}
puts "metal eco: the map covers the [dict size $compared] changed points of the comparison"

# Chains as they now run, in the stitching lines that the scan check reads. A step may pass a lockup latch and
# the repair's strings of buffers, inverters and delay cells.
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
        if {[llength $found] > 1} { error "metal eco: the chain forks after $start" }
        set nets $next
    }
    error "metal eco: the chain stops after $start"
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
    if {$object ne "scan_out\[$chain\]"} { error "metal eco: chain $chain ends at $object" }
    puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] [[lindex $flops 0] getName] \
        [[lindex $flops end] getName]]
    foreach inst $flops {
        if {[dict exists $used [$inst getName]]} { puts "metal eco: [$inst getName] is on chain $chain" }
    }
    incr chained [llength $flops]
}
set scan_flops [llength [lmap inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
    set inst
}]]
if {$chained != $scan_flops} { error "metal eco: $chained of $scan_flops scan flops on the chains" }

# What changed
# Only used spares and their ties may have a new name; no cell may be added, removed, moved, resized or swapped.
set cells_after [cell_snapshot]
if {[dict size $cells_after] != [dict size $cells_before]} { error "metal eco: cell count changed" }
set renamed 0
dict for {id cell} $cells_before {
    if {![dict exists $cells_after $id]} { error "metal eco: cell [lindex $cell 0] was removed" }
    set after [dict get $cells_after $id]
    if {[lrange $after 1 end] ne [lrange $cell 1 end]} { error "metal eco: cell [lindex $cell 0] changed: $cell to $after" }
    if {[lindex $after 0] ne [lindex $cell 0]} {
        if {![string match spare_* [lindex $cell 0]] || ![string match eco_* [lindex $after 0]]} {
            error "metal eco: [lindex $cell 0] renamed to [lindex $after 0]"
        }
        incr renamed
    }
}
set nets_after [net_snapshot]
set touched {}
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend touched $name
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} { error "metal eco: net $name was removed" }
}
puts "metal eco: [dict size $used] spares used, $renamed cells renamed, [llength $rewired] pins rewired,\
    [llength $touched] nets touched"

# Routing of the touched nets
foreach name $touched {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/metal_eco_antenna.rpt]
puts "metal eco: $antenna_count antenna violations"

# Nothing of the base layers moved while routing
set cells_routed [cell_snapshot]
if {$cells_routed ne $cells_after} { error "metal eco: the router changed cells" }

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Record
set report [open $eco_dir/map.rpt w]
puts $report "Metal-only ECO of $::env(BASE_ODB) by [file tail $map_file]"
puts $report ""
puts $report "Spares used ([dict size $used]):"
dict for {name spare} $used {
    lassign $spare old group kind master
    set joins {}
    set left {}
    foreach item $rewired {
        lassign $item cell pin from to
        if {$cell ne $name} continue
        lappend joins "$pin $to"
        if {[string match *_low $from]} { lappend left $pin }
    }
    set still [lmap iterm [[find_inst $name] getITerms] {
        if {[$iterm getNet] eq "NULL" || ![string match *_low [[$iterm getNet] getName]]} continue
        [$iterm getMTerm] getName
    }]
    puts $report [format "  %-22s %-20s group %-8s %-6s %-18s joins: %s" $name $old $group $kind $master [join $joins ", "]]
    puts $report [format "  %-22s tie ${name}_tie: off %s; still on it: %s" "" [expr {[llength $left] ? [join $left " "] : "-"}] \
        [expr {[llength $still] ? [join $still " "] : "-"}]]
}
puts $report ""
puts $report "Pins rewired ([llength $rewired]):"
foreach item $rewired {
    lassign $item cell pin from to
    puts $report "  $cell/$pin: $from -> $to"
}
puts $report ""
puts $report "Changed points of the comparison and their lines in the map:"
dict for {point line} $changed_points { puts $report "  [join $point " "]: [join $line " "]" }
puts $report ""
puts $report "Nets routed again ([llength $touched]): [lsort $touched]"
puts $report "Antenna violations: $antenna_count"
close $report
puts "metal eco: done in [expr {[clock seconds] - $started}] s"
