# Floorplan: the L outline, the nine SRAMs, the pins, the notch blockages and the capture fence.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# Arrangement
# Sizes in um. The channel between facing rows of two-port macros is wider than the 80 um that is known to
# route, because it also holds every address, write-data and DOUT register. Three rows stack in the top arm,
# and the lowest leaves the bay above the right arm open for the rotation register and the interpolator.
set target_utilization 0.52
set channel 100.0
set pair_spacing 10.0
set top_margin 10.0
set least_strip 60.0
set halo 5.0
set back_gap 10.0
set corridor 80.0

set two_port {}
set single_port {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x16_c2_bm_bist { lappend two_port $inst }
        RM_IHPSG13_1P_512x16_c2_bm_bist { lappend single_port $inst }
    }
}
if {[llength $two_port] != 8 || [llength $single_port] != 1} {
    error "floorplan: expected 8 two-port and 1 single-port SRAM, found [llength $two_port] and [llength $single_port]"
}
set two_port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $two_port]
set single_port [lindex $single_port 0]
set macro_width [ord::dbu_to_microns [[[lindex $two_port 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $two_port 0] getMaster] getHeight]]
set single_width [ord::dbu_to_microns [[$single_port getMaster] getWidth]]
set single_height [ord::dbu_to_microns [[$single_port getMaster] getHeight]]

# Outline from area
# The cell area counts every flop at the size of its scan twin, since the scan step swaps them right after
# this outline is made.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set box_area [expr {$l_area * 4.0 / 3.0}]

puts [format "floorplan: 52%% of this netlist asks for %.0f um2 of L" $l_area]

# Frozen outline
# The box was fixed at RTL freeze (run 005) from 52% of the netlist then, 2,280.00 x 1,368.36 um, and later
# netlists keep its area. Release 3.0 puts that area in a slot at most 1,600 um wide: the notch's width is
# snapped down to the sites and its height to the nearest row.
set frozen_area [expr {2280.00 * 1368.36}]
set slot_width 1600.0
set half_width [expr {floor($slot_width / 2.0 / $site_width) * $site_width}]
set half_height [expr {round($frozen_area / (4.0 * $half_width) / $row_height) * $row_height}]
set width [expr {2.0 * $half_width}]
set height [expr {2.0 * $half_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, L %.0f um2, box %.2f x %.2f um" $cell_area $macro_area $l_area $width $height]

set outline [list $half_width 0 $width 0 $width $height 0 $height 0 $half_height $half_width $half_height]

# Core inside the L
# Rows stop one row short of every horizontal edge and one site short of every vertical one, the notch's
# included. Rows that reached the edges put past the outline the rails on their outer edges, the straps that
# end on those rails, and the cells' NWell and pSD, which reach up to 0.24 um beyond a cell. A whole row keeps
# the outline's row grid, so the macros stay on row edges. Above the notch the inset is the row that stays
# empty, since a cell there can lose every access point of a pin against the notch's obstructions (it
# stopped the router once on a capture flop's SCE pin).
set inset_x $site_width
set inset_y $row_height
set core [list [expr {$half_width + $inset_x}] $inset_y [expr {$width - $inset_x}] $inset_y \
    [expr {$width - $inset_x}] [expr {$height - $inset_y}] $inset_x [expr {$height - $inset_y}] \
    $inset_x [expr {$half_height + $inset_y}] [expr {$half_width + $inset_x}] [expr {$half_height + $inset_y}]]
initialize_floorplan -die_area $outline -core_area $core -site CoreSite

# Scan flops
# Swapped now, ahead of the fence and the grid, so that the outline above already counted them.
replace_scan_flops
read_constraints

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Two-port macros
# Every row's pins face a channel or the lower strip: R0 has its pins on its lower edge, and MX mirrors it.
# Macro edges sit on row boundaries so that the grid's halo around them ends on whole rows.
proc snap {value} { expr {round($value / 0.48) * 0.48} }

# Three rows from the left edge: rows A (R0) and B (MX) of three face one channel, and row C (R0) of two sits
# back to back under row B with its pins facing the lower strip. Row C's third place is the bay, open to the
# right arm, where the rotation register and the interpolator go. Rows B and C make a wall that no signal layer
# crosses, so a corridor between the second and third columns brings the channel's wires down to the bay;
# without it they would go round by the right column.
set row_a [expr {floor(($height - $top_margin - $macro_height) / $row_height) * $row_height}]
set row_b [expr {floor(($row_a - $channel - $macro_height) / $row_height) * $row_height}]
set row_c [expr {floor(($row_b - $back_gap - $macro_height) / $row_height) * $row_height}]
# Each column starts on the first site that keeps its spacing, so that no gap comes out short of its width
proc site_after {value} { expr {ceil($value / 0.48 - 1e-6) * 0.48} }
set left [site_after [expr {$inset_x + $halo}]]
set middle [site_after [expr {$left + $macro_width + $pair_spacing}]]
set columns [list $left $middle [site_after [expr {$middle + $macro_width + $corridor}]]]
set slots {}
foreach index {0 1 2 3 4 5 6 7} {
    set row [lindex [list $row_a $row_b $row_c] [expr {$index / 3}]]
    lappend slots [list [lindex $columns [expr {$index % 3}]] $row [expr {$index / 3 == 1 ? "MX" : "R0"}]]
}
set pairs [list [list 0 1 $row_a] [list 0 1 $row_b] [list 0 1 $row_c]]
set strip [expr {$row_c - $half_height}]
if {$strip < $least_strip} { error "floorplan: the lower strip is [format %.1f $strip] um, less than $least_strip" }
foreach inst $two_port slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name [$inst getName] -location [list [snap $x] $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Single-port macro
# It sits in the right arm's lower half flush with the core's right edge, next to the correlator lanes that
# read it, with its pins facing up into the arm.
set single_x [expr {floor(($width - $inset_x - $single_width) / 0.48) * 0.48}]
set single_y [expr {round(($half_height / 2.0 - $single_height) / 2.0 / $row_height) * $row_height + $row_height}]
place_macro -macro_name [$single_port getName] -location [list $single_x $single_y] -orientation MX -exact
$single_port setPlacementStatus FIRM

# Macro halos and the slots between paired macros
cut_rows -halo_width_x $halo -halo_width_y $row_height
foreach inst [concat $two_port [list $single_port]] {
    set box [$inst getBBox]
    set x0 [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y0 [expr {max(0.0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    set x1 [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set y1 [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach pair $pairs {
    lassign $pair left right row_y
    set x0 [expr {[snap [lindex $columns $left]] + $macro_width}]
    set x1 [snap [lindex $columns $right]]
    create_blockage -region [list $x0 $row_y $x1 [expr {$row_y + $macro_height}]]
}
# The strip between the back-to-back rows B and C, over the two columns that row C holds
create_blockage -region [list [snap [lindex $columns 0]] [expr {$row_c + $macro_height}] \
    [expr {[snap [lindex $columns 1]] + $macro_width}] $row_b]
# The corridor beside row B is the only way from channel A to the logic below, so it is kept for wires and
# a few registers: on the first narrow layout (run 035) the placer filled it with the transmit decimator,
# whose wires then met the channel's at the corridor's foot, the tightest place of global routing.
create_blockage -region [list [expr {[snap [lindex $columns 1]] + $macro_width + $halo}] $row_b \
    [expr {[snap [lindex $columns 2]] - $halo}] [expr {$row_b + $macro_height}]] -max_density 20

# Notch
# The AFE sits in the notch, so nothing of ours may be placed or routed there, on any layer. The routing
# obstructions are drawn once the AFE pins are in place, below.
set notch [list 0 0 $half_width $half_height]
create_blockage -region $notch

# Pins
# A pin on a horizontal edge is a Metal2 stub and one on a vertical edge a Metal3 stub, drawn inward from the
# edge; pins on the notch's upper edge are made the same way, since the pin placer keeps to the outer edges.
proc edge_pin {name side position} {
    global width height
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    set tech [[ord::get_db] getTech]
    set depth 2.0
    set wide 0.3
    switch $side {
        top    { set layer Metal2; set box [list [expr {$position - $wide / 2}] [expr {$height - $depth}] [expr {$position + $wide / 2}] $height] }
        right  { set layer Metal3; set box [list [expr {$width - $depth}] [expr {$position - $wide / 2}] $width [expr {$position + $wide / 2}]] }
        notch  { set layer Metal2; lassign $position x y; set box [list [expr {$x - $wide / 2}] $y [expr {$x + $wide / 2}] [expr {$y + $depth}]] }
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
    $pin setPlacementStatus FIRM
}
proc bus_bits {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string first "$bus\[" [$bterm getName]] == 0} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}
# Pin positions snap to the vertical layer's tracks (x) or the horizontal layer's tracks (y)
proc on_track {value pitch} { expr {(floor($value / $pitch) + 0.5) * $pitch} }

# AFE, on the notch's upper edge next to the inner corner: the clock between the third and fourth lanes and
# the reset beside the lanes, all within 200 um of the corner.
set afe_pitch 12.0
set afe_order [list rx_rst_n afe_data\[0\] afe_data\[1\] afe_data\[2\] rx_fclk afe_data\[3\] afe_data\[4\] afe_data\[5\]]
set afe_left [expr {$half_width - 20.0 - ([llength $afe_order] - 1) * $afe_pitch}]
set afe_x $afe_left
foreach name $afe_order {
    edge_pin $name notch [list [on_track $afe_x 0.48] $half_height]
    set afe_x [expr {$afe_x + $afe_pitch}]
}

# Notch routing obstructions
# The router takes a pin that touches an obstruction as a short, and one nearer than the layer's spacing as a
# spacing fault, although an obstruction is no metal. So under each AFE pin the obstruction of the pin's layer
# steps back from the notch's edge by that spacing, over the pin's width and the spacing either side. No wire
# fits in such an opening. The rectangles that initialize_floorplan draws over the notch in polygon mode are
# replaced on the routing layers and kept on the others.
set notch_top [um $half_height]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getType] eq "ROUTING" && [$box xMax] <= [um $half_width] && [$box yMax] <= $notch_top} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set clearance [$layer getSpacing]
    set openings {}
    foreach name $afe_order {
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer && [$box yMin] == $notch_top} {
                    lappend openings [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    if {![llength $openings]} {
        odb::dbObstruction_create $block $layer 0 0 [um $half_width] $notch_top
        continue
    }
    set step [expr {$notch_top - $clearance}]
    odb::dbObstruction_create $block $layer 0 0 [um $half_width] $step
    set x 0
    foreach opening [lsort -integer -index 0 $openings] {
        lassign $opening left right
        odb::dbObstruction_create $block $layer $x $step $left $notch_top
        set x $right
    }
    odb::dbObstruction_create $block $layer $x $step [um $half_width] $notch_top
}

# Transmit and canceller ports on the right arm's edge, then clk_core and core_rst_n at the arms' meeting
# height, then the test ports above them.
set right_order [concat tx_valid [bus_bits tx_ref] ec_err_valid [bus_bits ec_err] [bus_bits ec_ref] ec_ref_valid]
set right_pitch [expr {min(8.0, ($half_height - 2.0 * $single_y) / [llength $right_order])}]
set right_bottom [expr {$half_height - 40.0 - [llength $right_order] * $right_pitch}]
foreach name $right_order {
    edge_pin $name right [on_track $right_bottom 0.42]
    set right_bottom [expr {$right_bottom + $right_pitch}]
}
edge_pin core_rst_n right [on_track [expr {$half_height - 20.0}] 0.42]
edge_pin clk_core right [on_track $half_height 0.42]
set test_order [concat test_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set test_bottom [expr {$half_height + 20.0}]
foreach name $test_order {
    edge_pin $name right [on_track $test_bottom 0.42]
    set test_bottom [expr {$test_bottom + 6.0}]
}

# APB on the top edge over the column right of the macros
set apb_order [concat clk_apb apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bus_bits apb_paddr] [bus_bits apb_pwdata] [bus_bits apb_prdata]]
set column_left [expr {[snap [lindex $columns end]] + $macro_width + 10.0}]
set apb_pitch [expr {min(4.0, ($width - $column_left - 10.0) / [llength $apb_order])}]
set apb_x [expr {$column_left + 5.0}]
foreach name $apb_order {
    edge_pin $name top [on_track $apb_x 0.48]
    set apb_x [expr {$apb_x + $apb_pitch}]
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "floorplan: port [$bterm getName] has no pin" }
}

# Capture fence
# The DDR capture flops go in a fence right above the AFE pins, so that every lane's wire to its two flops is
# short and alike. They are found as the flops that an AFE lane reaches directly, together with every flop
# named under the same instance.
set capture_prefix ""
foreach name [bus_bits afe_data] {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            set path [$inst getName]
            set prefix [string range $path 0 [string last . $path]]
            if {$capture_prefix eq ""} { set capture_prefix $prefix }
            if {$prefix ne $capture_prefix} { error "floorplan: AFE lanes reach flops under $capture_prefix and $prefix" }
        }
    }
}
if {$capture_prefix eq ""} { error "floorplan: no flop takes an AFE lane directly" }
set capture_cells {}
set capture_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string first $capture_prefix [$inst getName]] == 0 && [is_scan_flop $inst]} {
        lappend capture_cells $inst
        set capture_area [expr {$capture_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
# Room for the flops at half density, over the pins' span and 20 um either side, at least four rows high
set fence_x0 [expr {$afe_left - 20.0}]
set fence_x1 [expr {$half_width - 0.0}]
set fence_rows [expr {max(4, int(ceil(2.0 * $capture_area / ($fence_x1 - $fence_x0) / $row_height)))}]
set fence_y0 [expr {$half_height + $inset_y}]
set fence_y1 [expr {$fence_y0 + $fence_rows * $row_height}]
set region [odb::dbRegion_create $block capture_fence]
odb::dbBox_create $region [um $fence_x0] [um $fence_y0] [um $fence_x1] [um $fence_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region capture_fence]
foreach inst $capture_cells { $group addInst $inst }
puts [format "floorplan: capture fence %d flops under %s, %.1f x %.1f um" [llength $capture_cells] $capture_prefix [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}]]
puts [format "floorplan: channel %.1f um, lower strip %.1f um, corridor %.2f um, right column %.1f um" \
    [expr {$row_a - $row_b - $macro_height}] $strip [expr {[lindex $columns 2] - [lindex $columns 1] - $macro_width}] [expr {$width - $column_left + 10.0}]]

write_db $::env(RESULTS)/floorplan.odb
