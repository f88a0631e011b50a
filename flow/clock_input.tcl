# Forwarded clock input: a fixed buffer between the rx_fclk pin and the first level of its tree, added to the
# routed database. The ECO stage that follows times the result and repairs what fails.

set started [clock seconds]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_changes.tcl]
read_kit_lef
read_kit_liberty
read_db $::env(RESULTS)/route.odb
set_layers
set block [ord::get_db_block]
set reports $::env(REPORTS)

# The lanes' input buffers
# Each AFE lane's pin drives one buffer alone, fixed on the capture fence's first row over the pin. The clock
# gets a copy of that cell at the same place over its own pin, so that its pin shows a lane's load.
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set lane_master ""
set lane_places {}
foreach bterm [$block getBTerms] {
    if {![string match afe_data* [$bterm getName]]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} { error "clock_input: [$bterm getName] drives [llength $loads] pins, not one input buffer" }
    set buffer [[lindex $loads 0] getInst]
    set master [[$buffer getMaster] getName]
    if {$lane_master eq ""} { set lane_master $master }
    if {$master ne $lane_master} { error "clock_input: the lanes' input buffers are $lane_master and $master" }
    if {[$buffer getPlacementStatus] ne "FIRM"} { error "clock_input: [$buffer getName] is not fixed" }
    lassign [$buffer getLocation] x y
    lappend lane_places [list [expr {$x - [pin_centre $bterm]}] $y [$buffer getOrient]]
}
if {[llength $lane_places] != 6} { error "clock_input: [llength $lane_places] AFE lanes, expected 6" }
if {[llength [lsort -unique $lane_places]] != 1} { error "clock_input: the lanes' buffers differ in place over their pins: $lane_places" }
lassign [lindex $lane_places 0] offset row_y orient

set fence [$block findGroup capture_fence]
if {$fence eq "NULL"} { error "clock_input: no capture fence" }
set fence_bottom [[lindex [[$fence getRegion] getBoundaries] 0] yMin]
if {$row_y != $fence_bottom} { error "clock_input: the lanes' buffers are not on the fence's first row" }

# The clock port and the first level of its tree
set clock_port [$block findBTerm rx_fclk]
set clock_net [$clock_port getNet]
set first_level [lmap iterm [$clock_net getITerms] { $iterm getInst }]
foreach inst $first_level {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "clock_input: the rx_fclk port drives [$inst getName], a [[$inst getMaster] getName], not a tree buffer"
    }
}
puts "clock_input: the rx_fclk port drives [llength $first_level] buffers: [lsort [lmap inst $first_level { $inst getName }]]"

lassign [cell_snapshot] cells_before fill_before
lassign [net_snapshot] nets_before wires_before
global_route -start_incremental
remove_fillers

# Input buffer, on the site that placement kept free for it
set x [expr {[pin_centre $clock_port] + $offset}]
set reserved 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x && [$box yMin] == $row_y} { odb::dbBlockage_destroy $blockage; incr reserved }
}
if {$reserved != 1} { error "clock_input: $reserved placement blockages on the input buffer's site, expected 1" }
insert_buffer -net [$clock_net getName] -buffer_cell $lane_master -buffer_name clkbuf_rx_fclk_input \
    -net_name clknet_rx_fclk_input -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
# The command numbers the names that it is given, so they are set back
set port_loads [$clock_net getITerms]
if {[llength $port_loads] != 1} { error "clock_input: the rx_fclk port drives [llength $port_loads] pins after the insertion" }
set input_buffer [[lindex $port_loads 0] getInst]
$input_buffer rename clkbuf_rx_fclk_input
set input_net [[$input_buffer findITerm X] getNet]
$input_net rename clknet_rx_fclk_input
$input_net setSigType CLOCK
$input_buffer setOrient $orient
$input_buffer setLocation $x $row_y
$fence addInst $input_buffer

# Legalize with every other cell locked, in case the site is not free
set locked {}
foreach inst [$block getInsts] {
    if {$inst eq $input_buffer || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
$input_buffer setPlacementStatus FIRM
set_dont_touch [$input_buffer getName]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

lassign [$input_buffer getLocation] buffer_x buffer_y
if {$buffer_x - [pin_centre $clock_port] != $offset || $buffer_y != $row_y} {
    error [format "clock_input: the input buffer landed at (%.2f, %.2f) um, not over its pin as the lanes' buffers are" \
        [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
}
set port_loads [$clock_net getITerms]
if {[llength $port_loads] != 1 || [[lindex $port_loads 0] getInst] ne $input_buffer} {
    error "clock_input: the rx_fclk port drives [llength $port_loads] pins, not the input buffer alone"
}
puts [format "clock_input: %s %s at (%.2f, %.2f) um over the rx_fclk pin, as each lane's buffer over its pin" \
    [$input_buffer getName] $lane_master [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]

# What changed
lassign [cell_snapshot] cells_after fill_after
set changes [cell_changes $cells_before $cells_after]
dict with changes {}

# Incremental routing
# Nets whose pins changed or whose cells moved lose their wires and are routed again; the others keep theirs.
set rerouted [unwire_touched $nets_before $changes]
puts "clock_input: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $moved] moved, [llength $rerouted] nets to route again, at [expr {[clock seconds] - $started}] s"
global_route -end_incremental
detailed_route -output_drc $reports/clock_input_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/clock_input_antenna.rpt]
set markers [router_markers $reports/clock_input_drc.rpt]
set marker_count [tcl::mathop::+ 0 {*}[dict values $markers]]
set new_markers [llength [missing $markers [router_markers $reports/route_drc.rpt]]]
puts "clock_input: $antenna_count antenna violations, $marker_count router markers, $new_markers of them not left by\
    the routing stage, at [expr {[clock seconds] - $started}] s"
if {$antenna_count > 0 || $new_markers > 0} {
    error "clock_input: the new wiring breaks antenna or routing rules ($reports/clock_input_antenna.rpt, $reports/clock_input_drc.rpt)"
}

set unlisted [moved_aside $wires_before $rerouted]

write_db $::env(RESULTS)/clock_input.odb
write_def $::env(RESULTS)/clock_input.def
write_verilog $::env(RESULTS)/clock_input.v

# Report of the change
set fill_removed [llength [missing $fill_before $fill_after]]
set fill_inserted [llength [missing $fill_after $fill_before]]
set report [open $reports/clock_input.rpt w]
puts $report "Clock input on $::env(RESULTS)/route.odb"
puts $report "Cells added: [llength $added]; resized: [llength $resized]; removed: [llength $removed]; moved: [llength $moved]"
puts $report "Nets routed again: [llength $rerouted]; wires changed on [llength $unlisted] more nets, moved aside by the router"
puts $report "Fill cells taken out: $fill_removed; put in: $fill_inserted"
puts $report "Router markers: $marker_count, of which $new_markers not left by the routing stage"
puts $report "Antenna violations: $antenna_count"
foreach {label names} [list added $added resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $report "  $label $name [[[$block findInst $name] getMaster] getName]"
    }
}
foreach name [lsort $removed] { puts $report "  removed $name [lindex [dict get $cells_before $name] 0]" }
foreach name [lsort $rerouted] { puts $report "  routed again $name" }
foreach name [lsort $unlisted] { puts $report "  moved aside $name" }
close $report
puts "clock_input: done in [expr {[clock seconds] - $started}] s"
