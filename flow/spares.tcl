# Spare cells for metal-only changes: where the groups go, and how each is built, tied and kept.

# Group contents from SPARE_GROUP, "kind:master:count ...", which the reach check reads too
proc spare_kinds {} {
    set kinds {}
    foreach entry $::env(SPARE_GROUP) {
        lassign [split $entry :] kind master count
        if {$count eq "" || ![string is integer -strict $count]} { error "spares: cannot read $entry in SPARE_GROUP" }
        if {[[ord::get_db] findMaster $master] eq "NULL"} { error "spares: no master $master" }
        lappend kinds $kind $master $count
    }
    return $kinds
}

# Cells of one group in placement order, each spare followed by its tie: {name master} ...
proc spare_members {group} {
    set members {}
    foreach {kind master count} [spare_kinds] {
        for {set index 0} {$index < $count} {incr index} {
            set name spare_${group}_${kind}_$index
            lappend members [list $name $master]
            if {![string match sg13g2_tie* $master]} { lappend members [list ${name}_tie sg13g2_tielo] }
        }
    }
    return $members
}

# Rows of the footprint: members packed left to right into rows of at most row_width um
proc spare_packing {members row_width} {
    set rows {}
    set row {}
    set used 0
    foreach member $members {
        set width [[[ord::get_db] findMaster [lindex $member 1]] getWidth]
        if {[llength $row] && $used + $width > [um $row_width]} {
            lappend rows [list $used $row]
            set row {}
            set used 0
        }
        lappend row $member
        incr used $width
    }
    lappend rows [list $used $row]
    return $rows
}

# Standard-cell rows by their lower edge: {y {x0 x1} ...}, and the boxes that no group may cover
proc spare_site_map {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Fences, and four rows around them, where the AFE lanes' input buffers sit beside their capture flops
    set margin [um 15.12]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return [list $rows $blocked]
}

proc boxes_meet {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Lower-left corner of the free footprint of width x rows nearest to (x, y), searched within reach um
proc spare_spot {x y width rows reach} {
    global spare_rows spare_blocked
    set height [um 3.78]
    set site [um 0.48]
    set candidates {}
    foreach row_y [dict keys $spare_rows] {
        set center_y [expr {$row_y + $rows * $height / 2}]
        if {abs($center_y - $y) > [um $reach]} continue
        for {set dx [expr {-[um $reach]}]} {$dx <= [um $reach]} {incr dx [um 2.4]} {
            set left [expr {(($x + $dx - $width / 2) / $site) * $site}]
            lappend candidates [list [expr {abs($dx) + abs($center_y - $y)}] $left $row_y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance left bottom
        set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $height}]]
        set clear 1
        for {set row 0} {$row < $rows && $clear} {incr row} {
            set row_y [expr {$bottom + $row * $height}]
            if {![dict exists $spare_rows $row_y]} { set clear 0; break }
            set covered 0
            foreach segment [dict get $spare_rows $row_y] {
                if {[lindex $segment 0] <= $left && $left + $width <= [lindex $segment 1]} { set covered 1; break }
            }
            if {!$covered} { set clear 0 }
        }
        if {!$clear} continue
        foreach other $spare_blocked {
            if {[boxes_meet $box $other]} { set clear 0; break }
        }
        if {$clear} { return [list $left $bottom $box] }
    }
    return {}
}

# One group at the free spot nearest to (x, y): its cells fixed in rows, the flops' clock pins on clock_net and
# every other spare input on a tie cell of the spare's own
proc add_spare_group {group x y reach clock_net} {
    global spare_rows spare_blocked spare_centres
    set block [ord::get_db_block]
    set packed [spare_packing [spare_members $group] 30.0]
    set width 0
    foreach row $packed { set width [expr {max($width, [lindex $row 0])}] }
    set spot [spare_spot $x $y $width [llength $packed] $reach]
    if {![llength $spot]} {
        puts [format "spares: no room for group %s within %.0f um of (%.1f, %.1f)" $group $reach [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        return 0
    }
    lassign $spot left bottom box
    lappend spare_blocked $box
    lappend spare_centres [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    set row_y $bottom
    foreach row $packed {
        set orient [lindex [lindex [dict get $spare_rows $row_y] 0] 2]
        set cell_x $left
        foreach member [lindex $row 1] {
            lassign $member name master_name
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
        }
        incr row_y [um 3.78]
    }

    # Ties
    foreach member [spare_members $group] {
        set name [lindex $member 0]
        if {[string match *_tie $name] || [string match sg13g2_tie* [lindex $member 1]]} continue
        set net [odb::dbNet_create $block ${name}_low]
        [[$block findInst ${name}_tie] findITerm L_LO] connect $net
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $net
            }
        }
    }
    return 1
}

# Centre of a list of instances, in DBU
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Registers reached from a net through buffers and inverters, at the given pins of theirs
proc registers_through {net pins depth} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] in $pins} {
                    dict set found [$inst getName] $inst
                } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set front $next
    }
    dict values $found
}

# Register driving a net through buffers and inverters, or NULL
proc register_behind {net depth} {
    for {set level 0} {$level < $depth && $net ne "NULL"} {incr level} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "NULL" }
        if {[is_scan_flop $driver]} { return $driver }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} { return "NULL" }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

# Length in DBU of the shortest path from (ax, ay) to (bx, by) with at most two bends that crosses no macro: an L
# either way round, or else a Z whose middle runs along a lane 1 um outside a macro edge. Without one, none.
proc routed_distance {ax ay bx by macros lanes_x lanes_y none} {
    set straight [expr {abs($ax - $bx) + abs($ay - $by)}]
    set paths [list [list $straight $ax $ay $bx $ay $bx $by] [list $straight $ax $ay $ax $by $bx $by]]
    for {set index 0} {$index < [llength $paths]} {incr index} {
        set points [lassign [lindex $paths $index] length]
        set clear 1
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            foreach box $macros {
                lassign $box left bottom right top
                if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
                    set clear 0
                    break
                }
            }
            if {!$clear} break
        }
        if {$clear} { return $length }

        # Both L paths blocked
        if {$index == 1} {
            set detours {}
            foreach x $lanes_x {
                lappend detours [list [expr {abs($ax - $x) + abs($ay - $by) + abs($x - $bx)}] $ax $ay $x $ay $x $by $bx $by]
            }
            foreach y $lanes_y {
                lappend detours [list [expr {abs($ay - $y) + abs($ax - $bx) + abs($y - $by)}] $ax $ay $ax $y $bx $y $bx $by]
            }
            lappend paths {*}[lsort -integer -index 0 $detours]
        }
    }
    return $none
}

# The logic cell farthest from every group centre: {distance x y}, in DBU. The macro rows form walls, so the
# distance is routed round the macros as the reach check measures it.
proc farthest_logic {} {
    global spare_centres
    set die [[ord::get_db_block] getDieArea]
    set lane [um 1.0]
    set macros {}
    set lanes_x {}
    set lanes_y {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach x [list [expr {[$box xMin] - $lane}] [expr {[$box xMax] + $lane}]] {
            if {$x > [$die xMin] && $x < [$die xMax]} { lappend lanes_x $x }
        }
        foreach y [list [expr {[$box yMin] - $lane}] [expr {[$box yMax] + $lane}]] {
            if {$y > [$die yMin] && $y < [$die yMax]} { lappend lanes_y $y }
        }
    }
    set lanes_x [lsort -integer -unique $lanes_x]
    set lanes_y [lsort -integer -unique $lanes_y]

    # A cell with no path of two bends to any group counts as farther than any path, so a gap group goes to it
    set none [expr {2 * ([$die xMax] - [$die xMin] + [$die yMax] - [$die yMin]) + 1}]
    set worst {0 0 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match spare_* $name] || [regexp {^sg13g2_(fill|decap|tie|antenna)} $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Repair buffers still stand where repair put them, some over a macro, until legalization moves them
        if {[lsearch -exact [lmap macro $macros { lassign $macro left bottom right top; expr {$x > $left && $x < $right && $y > $bottom && $y < $top} }] 1] >= 0} continue

        # Routes in order of Manhattan distance, which no route beats
        set nearest {}
        set order {}
        foreach centre $spare_centres {
            lappend order [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] {*}$centre]
        }
        foreach entry [lsort -integer -index 0 $order] {
            lassign $entry straight centre_x centre_y
            if {$nearest ne "" && $straight >= $nearest} break
            set distance [routed_distance $x $y $centre_x $centre_y $macros $lanes_x $lanes_y $none]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
    return $worst
}
