# Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets of the plan.
# PLACED_DEF=build/dalry_eca/place.def openroad -exit -no_init scripts/check_floorplan.tcl

set def $::env(PLACED_DEF)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_def $def

set block [ord::get_db_block]
set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail"; incr failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# Outline
set vertices [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [um [$point getX]] [um [$point getY]]]
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set expected [list [list $half_width 0.0] [list $half_width $half_height] [list 0.0 $half_height] [list 0.0 $height] [list $width $height] [list $width 0.0]]
set corners_match [expr {[llength $points] == 6}]
foreach corner $expected {
    set seen 0
    foreach point $points {
        if {abs([lindex $point 0] - [lindex $corner 0]) < 0.01 && abs([lindex $point 1] - [lindex $corner 1]) < 0.01} { set seen 1 }
    }
    if {!$seen} { set corners_match 0 }
}
# At most 1,600 um wide, with the box area of RTL freeze within the snapping to sites and rows (0.15% either way)
check outline [expr {$corners_match && $width <= 1600.0}] [format "%.2f x %.2f um, L with the lower-left quarter removed: %s" $width $height $points]
set box_area [expr {$width * $height}]
set frozen_area 3119861.0
check box_area [expr {abs($box_area / $frozen_area - 1.0) <= 0.0015}] [format "%.0f um2 against %.0f um2 frozen at RTL freeze (%+.3f%%)" $box_area $frozen_area [expr {100.0 * ($box_area / $frozen_area - 1.0)}]]

# Shapes inside the outline
# The chip sees the block as its L, so no supply wire or via, no pin shape and no row with its rails may reach
# past it. A rectangle lies inside a rectilinear polygon when no edge of the polygon passes through its inside
# and its centre lies in the polygon, edges included.
set corners {}
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
set outline_edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lappend outline_edges [concat $start $end]
}
proc in_outline {x0 y0 x1 y1} {
    global outline_edges
    foreach edge $outline_edges {
        lassign $edge ax ay bx by
        if {$ax == $bx} {
            if {$ax > $x0 && $ax < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} { return 0 }
        } elseif {$ay > $y0 && $ay < $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
            return 0
        }
    }
    set x [expr {$x0 + $x1}]
    set y [expr {$y0 + $y1}]
    set crossings 0
    foreach edge $outline_edges {
        lassign [lmap value $edge { expr {2 * $value} }] ax ay bx by
        if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} { return 1 }
        if {$ax == $bx && $ax > $x && $y >= min($ay, $by) && $y < max($ay, $by)} { incr crossings }
    }
    expr {$crossings % 2}
}
proc box_text {name layer x0 y0 x1 y1} {
    format "%s %s (%.2f %.2f) (%.2f %.2f)" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]
}

# Supply wires and vias, and the rails' width
set supply_shapes 0
set supply_out {}
set rail_width 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr supply_shapes
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            if {[$box getWireShapeType] eq "FOLLOWPIN"} { set rail_width [expr {max($rail_width, min([$box getDX], [$box getDY]))}] }
            if {![in_outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend supply_out [box_text [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Pin shapes
set pin_shapes 0
set pins_out {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_shapes
            if {![in_outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend pins_out [box_text [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Rows, each with half a rail above and below it, since its rails are centred on its edges
set rows 0
set rows_out {}
set half_rail [expr {$rail_width / 2}]
foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    if {![in_outline [$box xMin] [expr {[$box yMin] - $half_rail}] [$box xMax] [expr {[$box yMax] + $half_rail}]]} {
        lappend rows_out [box_text [$row getName] row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set judged [expr {$supply_shapes > 0 && $pin_shapes > 0 && $rows > 0 && $rail_width > 0}]
set outside [concat [lrange $supply_out 0 1] [lrange $pins_out 0 1] [lrange $rows_out 0 1]]
check inside_outline [expr {$judged && ![llength $outside]}] [string trim [format "outside the L: %d of %d supply shapes, %d of %d pin shapes, %d of %d rows with %.2f um rails %s" \
    [llength $supply_out] $supply_shapes [llength $pins_out] $pin_shapes [llength $rows_out] $rows [um $rail_width] $outside]]

# Utilization over the L
set l_area [expr {$width * $height * 0.75}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $l_area}]
# Standard cells over the rows, shown beside the specification's figure, which counts the whole L
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_density [expr {$row_area > 0 ? 100.0 * $standard_area / $row_area : 0.0}]
check utilization [expr {$utilization >= 52.0 && $utilization <= 60.0}] [format "%.1f%% of the L's %.0f um2 (52%% at the start; placement only adds cells); standard cells fill %.1f%% of the rows' %.0f um2" $utilization $l_area $row_density $row_area]

# Keep-outs: nothing placed in the notch, and blockages over it on every layer
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $half_width - 0.001 && [um [$box yMin]] < $half_height - 0.001} { lappend intruders [$inst getName] }
}
check notch_cells [expr {![llength $intruders]}] "[llength $intruders] instances in the notch [lrange $intruders 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= 0.001 && [um [$box yMin]] <= 0.001 && [um [$box xMax]] >= $half_width - 0.001 && [um [$box yMax]] >= $half_height - 0.001 && ![$blockage isSoft]} { set blocked 1 }
}
check notch_placement_blockage $blocked "hard placement blockage over the notch"

# Routing obstructions as the DEF states them. The DEF reader adds obstructions over a polygon die's notch on
# every layer by itself, so the block's own list is read from the file's BLOCKAGES section.
proc def_obstructions {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} { error "check_floorplan: no UNITS in $path" }
    set scale [expr {[ord::microns_to_dbu 1.0] / double($def_units)}]
    set first [string first "\nBLOCKAGES " $text]
    set last [string first "\nEND BLOCKAGES" $text]
    if {$first < 0 || $last < $first} { return {} }
    set obstructions {}
    foreach statement [split [string range $text $first $last] ";"] {
        if {![regexp {^\s*- LAYER (\S+)} $statement -> layer]} continue
        if {[string match "*POLYGON*" $statement]} { error "check_floorplan: polygon blockage on $layer, which this check does not read" }
        set rects [regexp -all -inline {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
        if {![llength $rects]} { error "check_floorplan: no RECT in blockage statement:$statement" }
        foreach {all x0 y0 x1 y1} $rects {
            lappend obstructions [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $scale)} }]]
        }
    }
    return $obstructions
}
set obstructions [def_obstructions $def]

# The notch covered on every routing layer, open only under pins on its edge, by no more than the layer's
# spacing around each pin. The uncovered parts are found on a grid of the obstructions' edges.
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set open_layers {}
set stray {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set spacing [$layer getSpacing]
    set rects {}
    set xs [list 0 $notch_x]
    set ys [list 0 $notch_y]
    foreach obstruction $obstructions {
        lassign $obstruction name x0 y0 x1 y1
        if {$name ne [$layer getName]} continue
        set x0 [expr {max(0, $x0)}]
        set y0 [expr {max(0, $y0)}]
        set x1 [expr {min($notch_x, $x1)}]
        set y1 [expr {min($notch_y, $y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend rects [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set windows {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box yMin] == $notch_y && [$box xMax] <= $notch_x} {
                    lappend windows [list [expr {[$box xMin] - $spacing}] [expr {$notch_y - $spacing}] [expr {[$box xMax] + $spacing}] $notch_y]
                }
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set openings 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set covered 0
            foreach rect $rects {
                lassign $rect rx0 ry0 rx1 ry1
                if {$rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y0 && $y1 <= $ry1} { set covered 1; break }
            }
            if {$covered} continue
            set allowed 0
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                if {$wx0 <= $x0 && $x1 <= $wx1 && $wy0 <= $y0 && $y1 <= $wy1} { set allowed 1; break }
            }
            if {$allowed} {
                incr openings
            } else {
                lappend stray [format "%s (%.2f %.2f) (%.2f %.2f)" [$layer getName] [um $x0] [um $y0] [um $x1] [um $y1]]
            }
        }
    }
    if {$openings} { lappend open_layers "[$layer getName] under [llength $windows] pins" }
}
set opened [expr {[llength $open_layers] ? [join $open_layers {, }] : "nowhere"}]
check notch_routing_blockage [expr {![llength $stray]}] "routing obstructions over the notch on every routing layer, open only at pins ($opened); uncovered elsewhere: [lrange $stray 0 3]"

# Every pin keeps its layer's spacing from the routing obstructions, or the router marks a short at it
set crowded {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            foreach obstruction $obstructions {
                lassign $obstruction name x0 y0 x1 y1
                if {$name ne [$layer getName]} continue
                set dx [expr {max(0, $x0 - [$box xMax], [$box xMin] - $x1)}]
                set dy [expr {max(0, $y0 - [$box yMax], [$box yMin] - $y1)}]
                if {hypot($dx, $dy) < [$layer getSpacing]} { lappend crowded [$bterm getName] }
            }
        }
    }
}
set crowded [lsort -unique $crowded]
check pin_clearance [expr {![llength $crowded]}] "[llength $crowded] pins nearer than their layer's spacing to a routing obstruction [lrange $crowded 0 7]"

# Macros
set upper {}
set lower {}
set single {}
set macro_right 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    check "macro $name orientation" [expr {$orient in {R0 MX}}] $orient
    set inside [expr {[um [$box xMin]] >= 0 && [um [$box xMax]] <= $width && [um [$box yMin]] >= $half_height && [um [$box yMax]] <= $height || [um [$box xMin]] >= $half_width && [um [$box xMax]] <= $width && [um [$box yMin]] >= 0 && [um [$box yMax]] <= $height}]
    check "macro $name inside" $inside [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x16_c2_bm_bist {
            if {$orient eq "R0"} { lappend upper $inst } else { lappend lower $inst }
            set macro_right [expr {max($macro_right, [um [$box xMax]])}]
        }
        RM_IHPSG13_1P_512x16_c2_bm_bist { lappend single $inst }
    }
}
check macro_rows [expr {[llength $upper] == 5 && [llength $lower] == 3 && [llength $single] == 1}] \
    "[llength $upper] two-port R0, [llength $lower] two-port MX, [llength $single] single-port"
# In front of every macro's pin edge (below R0, above MX) at least 80 um stay free up to the next macro or the
# outline, so that facing rows have their channel
set channel 1e9
set narrowest ""
foreach inst [concat $upper $lower $single] {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {[$inst getOrient] eq "MX"} {
        set front [um [$box yMax]]
        set space [expr {$height - $front}]
    } else {
        set front [um [$box yMin]]
        set space [expr {$x0 < $half_width ? $front - $half_height : $front}]
    }
    foreach other [concat $upper $lower $single] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[um [$other_box xMax]] <= $x0 || [um [$other_box xMin]] >= $x1} continue
        if {[$inst getOrient] eq "MX" && [um [$other_box yMin]] >= $front} {
            set space [expr {min($space, [um [$other_box yMin]] - $front)}]
        } elseif {[$inst getOrient] ne "MX" && [um [$other_box yMax]] <= $front} {
            set space [expr {min($space, $front - [um [$other_box yMax]])}]
        }
    }
    if {$space < $channel} { set channel $space; set narrowest [$inst getName] }
}
check channel [expr {$channel >= 80.0}] [format "%.1f um free in front of the pins of %s, the least of any macro" $channel $narrowest]
# The lowest row leaves the bay at its right end open, above the right arm
set lowest [lsort -real [lmap inst [concat $upper $lower] { um [[$inst getBBox] yMin] }]]
set bottom [lindex $lowest 0]
set row_right 0.0
set above_right 0.0
foreach inst [concat $upper $lower] {
    set box [$inst getBBox]
    if {abs([um [$box yMin]] - $bottom) < 1.0} {
        set row_right [expr {max($row_right, [um [$box xMax]])}]
    } else {
        set above_right [expr {max($above_right, [um [$box xMax]])}]
    }
}
set macro_width [um [[[lindex $upper 0] getMaster] getWidth]]
check bay [expr {$above_right - $row_right >= $macro_width && $row_right < $half_width + $macro_width}] \
    [format "lowest row ends at x %.1f, the rows above at %.1f, the bay %.1f um wide over the right arm" $row_right $above_right [expr {$above_right - $row_right}]]
# The corridor: the widest gap between neighbouring macros of the MX row, which carries channel A's wires down
set lefts [lsort -real -index 0 [lmap inst $lower { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]]
set corridor 0.0
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    set corridor [expr {max($corridor, [lindex $right 0] - [lindex $left 1])}]
}
check corridor [expr {$corridor >= 80.0}] [format "%.2f um between the MX row's macros, at least 80" $corridor]
# Read registers at their macros: on the routed layout every cell that an SRAM's read data drives, its antenna
# diode aside, is a register within 40 um of the pin, so that the read path pays for no wire or buffer.
# Placement still has repair's buffers there, which the later stages take out, so it is judged once routed.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set read_loads 0
set farthest 0.0
set stray {}
foreach inst [concat $upper $lower $single] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_antenna* $master]} continue
            incr read_loads
            lassign [$cell getLocation] x y
            set distance [um [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]]
            set farthest [expr {max($farthest, $distance)}]
            if {![string match sg13g2_sdfrbpq* $master] || $distance > 40.0} {
                lappend stray [format "%s (%s) %.1f um" [$cell getName] $master $distance]
            }
        }
    }
}
if {!$routed} {
    puts "NOTE read_registers: judged on the routed layout only"
} else {
    check read_registers [expr {$read_loads > 0 && ![llength $stray]}] \
        [format "%d loads of the read data, farthest %.1f um from its pin%s" $read_loads $farthest \
            [expr {[llength $stray] ? ", not registers within 40 um: [join [lrange $stray 0 4] {, }]" : ""}]]
}
if {[llength $single]} {
    set box [[lindex $single 0] getBBox]
    check single_port_place [expr {[um [$box xMin]] >= $half_width && [um [$box yMax]] <= $half_height}] "in the right arm's lower half"
}

# Pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] { if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] } }
    return $names
}
set afe_x {}
foreach name [concat [ports_like afe_data*] rx_fclk rx_rst_n] {
    lassign [pin_box $name] x0 y0 x1 y1
    set ok [expr {$x0 ne "" && abs($y0 - $half_height) < 0.01 && $x1 <= $half_width && $half_width - $x0 <= 200.0}]
    check "pin $name" $ok "on the notch's upper edge within 200 um of the inner corner"
    if {$x0 ne ""} { dict set afe_x $name $x0 }
}
set lanes [lsort -real [lmap name [ports_like afe_data*] { dict get $afe_x $name }]]
set clock_x [dict get $afe_x rx_fclk]
check rx_fclk_between_lanes [expr {$clock_x > [lindex $lanes 2] && $clock_x < [lindex $lanes 3]}] "rx_fclk at $clock_x, lanes at $lanes"
set reset_x [dict get $afe_x rx_rst_n]
check rx_rst_n_beside [expr {$reset_x < [lindex $lanes 0] || $reset_x > [lindex $lanes end]}] "rx_rst_n at $reset_x"

set canceller_top 0.0
foreach name [concat [ports_like tx_*] [ports_like ec_*]] {
    lassign [pin_box $name] x0 y0 x1 y1
    check "pin $name" [expr {$x0 ne "" && abs($x1 - $width) < 0.01 && $y1 <= $half_height}] "on the right arm's right edge"
    if {$y1 ne ""} { set canceller_top [expr {max($canceller_top, $y1)}] }
}
foreach name [concat test_mode scan_en [ports_like scan_*]] {
    lassign [pin_box $name] x0 y0 x1 y1
    check "pin $name" [expr {$x0 ne "" && abs($x1 - $width) < 0.01 && $y0 > $canceller_top}] "on the right edge above the canceller ports"
}
foreach name {clk_core core_rst_n} {
    lassign [pin_box $name] x0 y0 x1 y1
    check "pin $name" [expr {$x0 ne "" && abs($x1 - $width) < 0.01}] "on the right edge"
}
foreach name [concat [ports_like apb_*] clk_apb] {
    lassign [pin_box $name] x0 y0 x1 y1
    check "pin $name" [expr {$x0 ne "" && abs($y1 - $height) < 0.01 && $x0 >= $macro_right}] "on the top edge over the right column"
}

# Routing layers: the flow keeps signals on Metal1 to Metal5, and no port or signal wire is above it
set settings [read [open $root/flow/libraries.tcl]]
check routing_setting [regexp -- {set_routing_layers -signal Metal[1-5]-Metal5} $settings] "set_routing_layers in the flow"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} { lappend high [$bterm getName] }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} { lappend high [$net getName]; break }
    }
}
check signal_layers [expr {![llength $high]}] "signals above Metal5: [lrange $high 0 4]"

# Scan chains: scan_in[i] leads through scan flops, lockup latches and buffers to scan_out[i]
# The next stage of a chain from a net: {flop|latch|port object}, looking through the buffers and inverter
# pairs that repair put in; a stage reached through an odd number of inverters does not count. A chain link
# that shares a register's high-fanout output net can lie 13 or more buffers deep in its repair tree.
proc next_stage {net chain} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set further {}
        foreach item $front {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]" && !$inverted} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD" && !$inverted} { return [list flop $inst] }
                if {[string match sg13g2_dllrq* $master] && $pin eq "D" && !$inverted} { return [list latch $inst] }
                if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} { lappend further [list $out $inverted] }
                }
                if {[string match sg13g2_inv* $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend further [list $out [expr {!$inverted}]] }
                }
            }
        }
        set front $further
    }
    return {}
}
set chained {}
set scan_flops 0
# Spare flops stay off the chains until a metal change stitches them in
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} { check "scan chain $chain" 0 "ports missing or unconnected"; continue }
    set net [$in getNet]
    set length 0
    set latches 0
    set reached 0
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_stage $net $chain] kind object
        if {$kind eq "port"} { set reached 1; break }
        if {$kind eq ""} break
        if {$kind eq "flop"} { incr length; dict incr chained [$object getName] } else { incr latches }
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    check "scan chain $chain" [expr {$reached && $length > 0}] "$length flops and $latches lockup latches from scan_in\[$chain\] to scan_out\[$chain\]"
}
set spares_chained [llength [lsearch -all -glob [dict keys $chained] spare_*]]
set once [expr {[dict size $chained] - $spares_chained == $scan_flops && [llength [lsearch -all -not [dict values $chained] 1]] == 0}]
check scan_coverage $once "[expr {[dict size $chained] - $spares_chained}] of $scan_flops scan flops on a chain, each once"
check spare_flops_off_chains [expr {$spares_chained == 0}] "$spares_chained of $spare_flops spare flops on a chain"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
if {$failures} { exit 1 }
