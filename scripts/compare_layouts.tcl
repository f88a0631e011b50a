# An ECO layout against its base: cells added, removed and moved, nets whose wiring changed, and the outline,
# pins, macros, power grid and clock-tree cells, which must stay as they were. With RELEASE_COMPARE=1, a release
# laid out again against the previous one: moves, sizes, cells and wiring are counted, and only the outline,
# pins, macros and power grid must stay. With METAL_ECO=1, a metal-only change: spares renamed eco_* are paired
# with their old names, the spares used are counted by kind and group, and any cell added, removed, moved or
# resized fails.
# With RELEASE_COMPARE=outline, a release on a new outline: the port names, pin layers and shapes and the order
# of the pins along each edge must stay, and the outline, pin places, macro places and grid are listed as
# changed by design.
# BASE_DEF=... ECO_DEF=... REPORT=... [ALLOWED_MOVES=file] [RELEASE_COMPARE=1|outline | METAL_ECO=1] openroad -exit -no_init scripts/compare_layouts.tcl

source [file dirname [file normalize [info script]]]/checkout_path.tcl
set release [expr {[info exists ::env(RELEASE_COMPARE)] && $::env(RELEASE_COMPARE) in {1 outline}}]
set new_outline [expr {[info exists ::env(RELEASE_COMPARE)] && $::env(RELEASE_COMPARE) eq "outline"}]
set metal [expr {[info exists ::env(METAL_ECO)] && $::env(METAL_ECO) eq "1"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef]

proc load_layout {def} {
    global lefs
    if {![file readable $def]} { error "compare_layouts: cannot read $def" }
    set db [odb::dbDatabase_create]
    foreach lef $lefs { odb::read_lef $db $lef }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "compare_layouts: no design in $def" }
    return [$chip getBlock]
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Kind of a cell, first match: macro, hold or delay cell, diode, tie, register or latch, clock tree (what drives
# a clock net, clock gates included), buffer, logic
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* $master]} { return hold }
    if {[string match sg13g2_antenna* $master]} { return diode }
    if {[string match sg13g2_tie* $master]} { return tie }
    if {[regexp {^sg13g2_(sdf|df|dl)} $master] && ![string match sg13g2_dlygate* $master]} { return register }
    if {[drives_clock $inst]} { return clock }
    if {[string match sg13g2_buf* $master]} { return buffer }
    return logic
}

# Everything that is compared, from one layout
proc summary {block} {
    set cells {}
    set kinds {}
    set fill {}
    set macros {}
    set clock_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[string match sg13g2_fill* [$master getName]]} {
            dict set fill [$inst getName] $place
            continue
        }
        dict set cells [$inst getName] $place
        dict set kinds [$inst getName] [kind_of $inst]
        if {[$master isBlock]} { dict set macros [$inst getName] $place }
        if {[drives_clock $inst]} { dict set clock_cells [$inst getName] $place }
    }
    set wires {}
    set grid {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set shapes {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    set layer [expr {[$shape getTechLayer] eq "NULL" ? "via" : [[$shape getTechLayer] getName]}]
                    lappend shapes [list $layer {*}[box_of $shape] [$shape getWireShapeType]]
                }
            }
            dict set grid [$net getName] [lsort $shapes]
            continue
        }
        set wire [$net getWire]
        set code {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend code [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set wires [$net getName] $code
    }
    set pins {}
    set pin_use {}
    set pin_order {}
    foreach bterm [$block getBTerms] {
        lappend pin_order [$bterm getName]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box] [$bpin getPlacementStatus]]
            }
        }
        dict set pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
        dict set pin_use [$bterm getName] [$bterm getSigType]
    }
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [$point getX] [$point getY]]
    }
    lappend outline [box_of [$block getDieArea]] [box_of [$block getCoreArea]]
    lappend outline [lsort [lmap row [$block getRows] { list [$row getName] {*}[$row getOrigin] [$row getSiteCount] [$row getOrient] }]]
    return [dict create cells $cells kinds $kinds fill $fill macros $macros clock_cells $clock_cells wires $wires \
        grid $grid pins $pins pin_use $pin_use pin_order $pin_order outline $outline units [$block getDefUnits]]
}

set failures 0
set lines {}
proc say {line} {
    global lines
    lappend lines $line
    puts $line
}
proc fail {line} {
    global failures
    incr failures
    say "FAIL $line"
}

# Keys by the way they differ: {only_in_first only_in_second changed}
proc differ {first second} {
    set only_first {}
    set only_second {}
    set changed {}
    dict for {key value} $first {
        if {![dict exists $second $key]} {
            lappend only_first $key
        } elseif {[dict get $second $key] ne $value} {
            lappend changed $key
        }
    }
    dict for {key value} $second {
        if {![dict exists $first $key]} { lappend only_second $key }
    }
    list [lsort $only_first] [lsort $only_second] [lsort $changed]
}

# Moves that the ECO may make, one a line: instance, then the reason
set allowed {}
if {[info exists ::env(ALLOWED_MOVES)] && $::env(ALLOWED_MOVES) ne ""} {
    set listing [open $::env(ALLOWED_MOVES)]
    foreach line [split [read $listing] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set reason [string trim [join [lrange $line 1 end]]]
        if {$reason eq ""} { error "compare_layouts: move of [lindex $line 0] listed without a reason" }
        dict set allowed [lindex $line 0] $reason
    }
    close $listing
}

set base [summary [load_layout $::env(BASE_DEF)]]
set eco [summary [load_layout $::env(ECO_DEF)]]

# Used spares of a metal-only change, under their new names in the base too
set used {}
if {$metal} {
    foreach name [dict keys [dict get $eco cells]] {
        if {![regexp {^eco_(.+)$} $name -> rest] || ![dict exists $base cells spare_$rest]} continue
        foreach key {cells kinds clock_cells} {
            if {![dict exists $base $key spare_$rest]} continue
            set value [dict get $base $key spare_$rest]
            dict unset base $key spare_$rest
            dict set base $key $name $value
        }
        if {[regexp {^eco_([a-z]+[0-9]*)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} { dict lappend used $kind $group }
    }
}
if {$release} {
    say "compare_layouts: release [checkout_path $::env(ECO_DEF)] against the previous release [checkout_path $::env(BASE_DEF)]"
} else {
    say "compare_layouts: [checkout_path $::env(ECO_DEF)] against [checkout_path $::env(BASE_DEF)]"
}

# Value at a fraction of a sorted list, by nearest rank
proc rank {values fraction} {
    if {![llength $values]} { return 0.0 }
    lindex $values [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
}

# Cells of a release laid out again, by kind: kept in place, moved (with the distance), resized, added and
# removed. Lists of names follow the checks.
proc release_cells {base eco} {
    global details
    set kinds {register logic buffer hold clock diode tie macro}
    set kind_names {register "registers and latches" logic logic buffer buffers hold "hold and delay cells"
        clock "clock tree and gates" diode diodes tie "tie cells" macro macros}
    set micron [dict get $eco units]
    foreach kind [concat $kinds total] {
        foreach count {previous new kept moved resized added removed} { dict set tally $kind,$count 0 }
        dict set distances $kind {}
    }
    set moves {}
    set resizes {}
    dict for {name place} [dict get $base cells] {
        set kind [dict get $base kinds $name]
        foreach key [list $kind total] { dict incr tally $key,previous }
        if {![dict exists $eco cells $name]} {
            foreach key [list $kind total] { dict incr tally $key,removed }
            lappend details "  removed $name [lindex $place 0] ($kind)"
            continue
        }
        set new [dict get $eco cells $name]
        set kind [dict get $eco kinds $name]
        set counts {}
        if {[lindex $place 0] ne [lindex $new 0]} {
            lappend counts resized
            lappend resizes "  resized $name [lindex $place 0] -> [lindex $new 0]"
        }
        if {[lrange $place 1 end] ne [lrange $new 1 end]} {
            lappend counts moved
            set distance [expr {(abs([lindex $new 1] - [lindex $place 1]) + abs([lindex $new 2] - [lindex $place 2])) / double($micron)}]
            foreach key [list $kind total] { dict lappend distances $key $distance }
            lappend moves [list $distance $name [lrange $place 1 end] [lrange $new 1 end]]
        }
        if {![llength $counts]} { set counts kept }
        foreach count $counts { foreach key [list $kind total] { dict incr tally $key,$count } }
    }
    dict for {name place} [dict get $eco cells] {
        set kind [dict get $eco kinds $name]
        foreach key [list $kind total] { dict incr tally $key,new }
        if {![dict exists $base cells $name]} {
            foreach key [list $kind total] { dict incr tally $key,added }
            lappend details "  added $name [lindex $place 0] ($kind)"
        }
    }

    say "Cells by kind, fill apart, paired by instance name (moved includes turned; distance in um, Manhattan; a cell"
    say "can be moved and resized). After a new synthesis its numbered names (_12345_) pair unrelated cells."
    say [format "%-22s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" kind previous new kept moved resized added removed \
        median 90% max]
    foreach kind [concat $kinds total] {
        set sorted [lsort -real [dict get $distances $kind]]
        set line [format "%-22s" [expr {$kind eq "total" ? "total" : [dict get $kind_names $kind]}]]
        foreach count {previous new kept moved resized added removed} { append line [format " %8d" [dict get $tally $kind,$count]] }
        append line [format " %8.2f %8.2f %8.2f" [rank $sorted 0.5] [rank $sorted 0.9] [rank $sorted 1.0]]
        say $line
    }
    # On a new outline every cell moves and the twenty largest moves stand for them; otherwise each is listed
    global new_outline
    set shown [expr {$new_outline ? 19 : "end"}]
    set largest [lmap move [lrange [lsort -real -decreasing -index 0 $moves] 0 $shown] {
        lassign $move distance name from to
        format "  moved %-60s %9.2f  %s -> %s" $name $distance $from $to
    }]
    set details [concat [list "" "[expr {$new_outline ? "Largest moves" : "Moves"}] (um, previous -> new place and orientation):"] \
        [expr {[llength $largest] ? $largest : {{  none}}}] [list "" "Cells resized, removed and added:"] $resizes $details]
}

# Cells
set details {}
lassign [differ [dict get $base cells] [dict get $eco cells]] removed added changed
if {$release} {
    release_cells $base $eco
    set removed {}
    set added {}
    set changed {}
} else {
    say "Cells added: [llength $added]; removed: [llength $removed]; moved, turned or resized: [llength $changed]"
}
if {$metal} {
    set count 0
    dict for {kind groups} $used { incr count [llength $groups] }
    say "Spares used: $count, renamed eco_* with their ties"
    foreach kind [lsort [dict keys $used]] { say "  $kind: [llength [dict get $used $kind]] ([join [lsort [dict get $used $kind]] ", "])" }
    foreach name $added { fail "added $name [lindex [dict get $eco cells $name] 0]" }
    foreach name $removed { fail "removed $name [lindex [dict get $base cells $name] 0]" }
    set added {}
    set removed {}
}
foreach name $added { say "  added $name [lindex [dict get $eco cells $name] 0]" }
foreach name $removed { say "  removed $name [lindex [dict get $base cells $name] 0]" }
foreach name $changed {
    set detail "[dict get $base cells $name] -> [dict get $eco cells $name]"
    if {$metal} {
        fail "[expr {[lindex [dict get $base cells $name] 0] ne [lindex [dict get $eco cells $name] 0] ? "resized" : "moved"}] $name $detail"
    } elseif {[dict exists $allowed $name]} {
        say "  moved $name $detail, listed: [dict get $allowed $name]"
    } else {
        fail "moved $name $detail, not listed"
    }
}
# Fill is named by row and site, so a name kept at the same place with another width was refilled, not moved
lassign [differ [dict get $base fill] [dict get $eco fill]] removed added changed
set refilled 0
foreach name $changed {
    if {[lrange [dict get $base fill $name] 1 end] eq [lrange [dict get $eco fill $name] 1 end]} {
        incr refilled
    } elseif {!$release} {
        fail "fill cell $name moved"
    }
}
say "Fill cells added: [llength $added]; removed: [llength $removed]; refilled at another width: $refilled"

# Wiring
lassign [differ [dict get $base wires] [dict get $eco wires]] removed added changed
say "Nets with changed wiring: [llength $changed]; new nets: [llength $added]; nets gone: [llength $removed];\
 unchanged: [expr {[dict size [dict get $base wires]] - [llength $removed] - [llength $changed]}]"
# A release on a new outline rewires every net, so only the counts are given there
if {!$new_outline} {
    foreach name $changed { say "  rewired $name" }
    foreach name $added { say "  new net $name" }
    foreach name $removed { say "  net gone $name" }
}

# Signal pins by edge of the box, each edge's pins in order along it (left to right, bottom to top), with the
# shapes' layers and sizes. A pin on no outer edge lies on the notch's upper edge. The supply pins are the grid's
# straps and go with the grid.
proc pins_by_edge {layout} {
    lassign [lindex [dict get $layout outline] end-2] x0 y0 x1 y1
    set edges {}
    dict for {name pin} [dict get $layout pins] {
        if {[dict get $layout pin_use $name] in {POWER GROUND}} continue
        lassign $pin direction shapes
        if {![llength $shapes]} { dict lappend edges none [list 0 $name {}]; continue }
        lassign [lindex $shapes 0] layer left bottom right top
        set form [lmap shape $shapes { lassign $shape layer left bottom right top; list $layer [expr {$right - $left}] [expr {$top - $bottom}] }]
        if {$right == $x1} { set edge right; set along $bottom
        } elseif {$left == $x0} { set edge left; set along $bottom
        } elseif {$top == $y1} { set edge top; set along $left
        } elseif {$bottom == $y0} { set edge bottom; set along $left
        } else { set edge notch; set along $left }
        dict lappend edges $edge [list $along $name [list $direction $form]]
    }
    set result {}
    dict for {edge pins} $edges {
        dict set result $edge [lmap pin [lsort -integer -index 0 $pins] { lrange $pin 1 2 }]
    }
    return $result
}

if {$new_outline} {
    set old_box [lindex [dict get $base outline] end-2]
    set new_box [lindex [dict get $eco outline] end-2]
    set micron [dict get $eco units]
    say [format "outline changed by design: box %.2f x %.2f um -> %.2f x %.2f um" \
        [expr {([lindex $old_box 2] - [lindex $old_box 0]) / double($micron)}] [expr {([lindex $old_box 3] - [lindex $old_box 1]) / double($micron)}] \
        [expr {([lindex $new_box 2] - [lindex $new_box 0]) / double($micron)}] [expr {([lindex $new_box 3] - [lindex $new_box 1]) / double($micron)}]]
    set old_edges [pins_by_edge $base]
    set new_edges [pins_by_edge $eco]
    set moved 0
    set signal_pins 0
    dict for {name pin} [dict get $eco pins] {
        if {[dict get $eco pin_use $name] in {POWER GROUND}} continue
        incr signal_pins
        if {[dict exists $base pins $name] && [dict get $base pins $name] ne $pin} { incr moved }
    }
    foreach edge [lsort -unique [concat [dict keys $old_edges] [dict keys $new_edges]]] {
        set old_pins [expr {[dict exists $old_edges $edge] ? [dict get $old_edges $edge] : {}}]
        set new_pins [expr {[dict exists $new_edges $edge] ? [dict get $new_edges $edge] : {}}]
        set old_names [lmap pin $old_pins { lindex $pin 0 }]
        set new_names [lmap pin $new_pins { lindex $pin 0 }]
        if {$old_names ne $new_names} {
            set first [lsearch -exact -not [lmap a $old_names b $new_names { expr {$a eq $b} }] 1]
            fail "pins: order along the $edge edge changed at position $first ([lindex $old_names $first] -> [lindex $new_names $first])"
            continue
        }
        set reshaped [lmap old $old_pins new $new_pins { if {[lindex $old 1] eq [lindex $new 1]} continue; lindex $new 0 }]
        foreach name $reshaped { fail "pins: $name changed its direction, layer or shape" }
        if {![llength $reshaped]} { say "pins on the $edge edge: [llength $new_names], same names, order, layers and shapes" }
    }
    if {[dict get $base pin_order] ne [dict get $eco pin_order]} { fail "pins: the list of ports changed" }
    say "pin places changed by design: $moved of $signal_pins signal pins moved"
    lassign [differ [dict get $base macros] [dict get $eco macros]] removed added changed
    foreach name $removed { fail "macros: $name gone" }
    foreach name $added { fail "macros: $name added" }
    foreach name $changed {
        lassign [dict get $base macros $name] old_master old_x old_y old_orient
        lassign [dict get $eco macros $name] new_master new_x new_y new_orient
        if {$old_master ne $new_master} { fail "macros: $name is now a $new_master" }
        say [format "macro place changed by design: %s (%.2f, %.2f) %s -> (%.2f, %.2f) %s" $name \
            [expr {$old_x / double($micron)}] [expr {$old_y / double($micron)}] $old_orient \
            [expr {$new_x / double($micron)}] [expr {$new_y / double($micron)}] $new_orient]
    }
    foreach net [lsort [dict keys [dict get $eco grid]]] {
        set before [expr {[dict exists $base grid $net] ? [llength [dict get $base grid $net]] : 0}]
        set straps [expr {[dict exists $eco pins $net] ? [llength [lindex [dict get $eco pins $net] 1]] : 0}]
        set straps_before [expr {[dict exists $base pins $net] ? [llength [lindex [dict get $base pins $net] 1]] : 0}]
        say "power grid changed by design: $net $before shapes -> [llength [dict get $eco grid $net]], pin straps $straps_before -> $straps"
    }
    if {[lsort [dict keys [dict get $base grid]]] ne [lsort [dict keys [dict get $eco grid]]]} { fail "power grid: the supply nets changed" }
}

# What must not change
set fixed {outline outline pins pins macros macros grid "power grid" clock_cells "clock-tree cells"}
if {$release} { set fixed [lrange $fixed 0 end-2] }
if {$new_outline} { set fixed {} }
foreach {key label} $fixed {
    lassign [differ [dict get $base $key] [dict get $eco $key]] removed added changed
    if {$key eq "outline"} {
        if {[dict get $base outline] ne [dict get $eco outline]} { fail "outline changed" } else { say "outline unchanged" }
        continue
    }
    if {$key eq "pins" && [dict get $base pin_order] ne [dict get $eco pin_order]} { fail "pins: order changed" }
    if {[llength $removed] + [llength $added] + [llength $changed] == 0} {
        say "$label unchanged ([dict size [dict get $base $key]])"
        continue
    }
    foreach name $removed { fail "$label: $name gone" }
    foreach name $added { fail "$label: $name added" }
    foreach name $changed { fail "$label: $name changed" }
}

if {$failures} {
    say "compare_layouts: FAIL, $failures differences that the [expr {$release ? "release" : $metal ? "metal-only ECO" : "ECO"}] may not make"
} else {
    say "compare_layouts: PASS"
}
set report [open $::env(REPORT) w]
puts $report [join [concat $lines $details] "\n"]
close $report
exit [expr {$failures ? 1 : 0}]
