# Placement: a first spread for the scan order, chain stitching, then timing-driven placement and repair.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_kit_lef
read_kit_liberty
read_db $::env(RESULTS)/pdn.odb
set_layers
set_dont_use $repair_dont_use

# Output registers at their pins
# The ec_ref register ends the tracking loop, whose budget puts it at the canceller ports. Left free, the placer
# keeps it by the interpolator and its 16 bits cross the right arm to the pins, which costs the output budget
# about 1.5 ns and saves no power, because the bus toggles alike on either side of the register. So every
# ec_ref register that drives a port through buffers alone is put on the free sites nearest its pin and fixed
# before the first spread, where the scan order sees it too.
set block [ord::get_db_block]
set core_right [[$block getCoreArea] xMax]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}

proc place_beside {inst x y {row_list ""} {reach_sites 100}} {
    global rows taken
    if {$row_list eq ""} { set row_list $rows }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set nearest [lsort -integer -index 0 [lmap row $row_list { list [expr {abs([lindex $row 1] + $height / 2 - $y)}] $row }]]
    foreach entry [lrange $nearest 0 20] {
        lassign [lindex $entry 1] x0 y0 x1 orient site
        set start [expr {$x0 + (min($x1 - $width, max($x0, $x - $width / 2)) - $x0) / $site * $site}]
        for {set step 0} {$step < 2 * $reach_sites} {incr step} {
            set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$left < $x0 || $left + $width > $x1} continue
            set clear 1
            foreach span [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}] {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            dict lappend taken $y0 [list $left [expr {$left + $width}]]
            $inst setOrient $orient
            $inst setLocation $left $y0
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "place: no free sites for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# The output port that a register drives through buffers alone, or NULL
proc driven_port {inst} {
    set net [[$inst findITerm Q] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$load getMaster] getName]]} { set next [[$load findITerm X] getNet] }
        }
        set net $next
    }
    return "NULL"
}

set placed 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![string match *ec_ref* [$inst getName]]} continue
    set port [driven_port $inst]
    if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} continue
    set pin [$port getBBox]
    place_beside $inst [expr {$core_right - [um 20.0]}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr placed
}
if {!$placed} { error "place: no ec_ref register drives an output port" }
puts "place: $placed output registers fixed beside their pins"

# First spread
# Wire length alone, and only to give the flops places by which to order the chains.
global_placement -density 0.6 -random_seed 1

# Scan chains
stitch_scan_chains
global_connect

# Constraints come after the stitching, because each scan port is timed against the tree of the register it meets
read_constraints
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# Ports
# Every switching port gets a buffer. The pin placer's buffer pass skips inputs under case analysis, so
# test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# AFE input buffers at their pins
# Each lane's input buffer is fixed on the capture fence's first row right above its pin and joins the fence, so
# that every lane has the same short wire from its pin to its buffer, and its two capture registers gather round
# it. Left to the placer, one lane's buffer went 23 um beside the fence and the others a row above it, and the
# lanes spread over 10 ps (run 029).
set fence_group [$block findGroup capture_fence]
if {$fence_group eq "NULL"} { error "place: no capture fence" }
set fence_bottom [[lindex [[$fence_group getRegion] getBoundaries] 0] yMin]
set lane_buffers 0
set lane_buffer_list {}
foreach bterm [$block getBTerms] {
    if {![string match afe_data* [$bterm getName]]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        error "place: [$bterm getName] does not drive one input buffer alone"
    }
    set buffer [lindex $loads 0]
    set pin [$bterm getBBox]
    place_beside $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$fence_bottom + [[$buffer getMaster] getHeight] / 2}]
    $fence_group addInst $buffer
    lappend lane_buffer_list $buffer
    incr lane_buffers
}
puts "place: $lane_buffers AFE input buffers fixed above their pins"

# The clock input stage puts rx_fclk's input buffer over its pin as the lanes' buffers stand over theirs, after
# routing, so that site is kept free by a placement blockage, which that stage takes away
set clock_pin [[$block findBTerm rx_fclk] getBBox]
set lane_pin [lindex [[[[lindex $lane_buffer_list 0] findITerm A] getNet] getBTerms] 0]
lassign [[lindex $lane_buffer_list 0] getLocation] lane_x lane_y
set reserved_x [expr {$lane_x - ([[$lane_pin getBBox] xMin] + [[$lane_pin getBBox] xMax]) / 2 + ([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set reserved_width [[[lindex $lane_buffer_list 0] getMaster] getWidth]
odb::dbBlockage_create $block $reserved_x $lane_y [expr {$reserved_x + $reserved_width}] \
    [expr {$lane_y + [[[lindex $lane_buffer_list 0] getMaster] getHeight]}]
dict lappend taken $lane_y [list $reserved_x [expr {$reserved_x + $reserved_width}]]
puts [format "place: site of rx_fclk's input buffer kept free at (%.2f, %.2f) um" [ord::dbu_to_microns $reserved_x] [ord::dbu_to_microns $lane_y]]

# Capture registers above the buffers
# The two capture registers of each lane are fixed in the fence's second and third rows, the rising-edge one in
# the second, in lane order at the registers' own width and centred on the lanes' buffers, so that every lane
# has the same wires. Left to the placer, three lanes' registers lay up to 32 um from their buffers and the lanes
# spread over 7 ps of setup (run 047).
set rx_fclk_net [$block findNet rx_fclk]
set lane_buffer_list [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $lane_buffer_list]
set lane_registers {}
set register_width 0
set buffer_centre 0
foreach buffer $lane_buffer_list {
    set rising {}
    set falling {}
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} continue
        set register [$load getInst]
        if {[[$register findITerm CLK] getNet] eq $rx_fclk_net} { lappend rising $register } else { lappend falling $register }
        set register_width [expr {max($register_width, [[$register getMaster] getWidth])}]
    }
    if {[llength $rising] != 1 || [llength $falling] != 1} {
        error "place: [$buffer getName] reaches [llength $rising] rising-edge and [llength $falling] other capture registers"
    }
    lappend lane_registers [list {*}$rising {*}$falling]
    set buffer_centre [expr {$buffer_centre + [lindex [$buffer getLocation] 0] + [[$buffer getMaster] getWidth] / 2}]
}
set buffer_centre [expr {$buffer_centre / [llength $lane_buffer_list]}]
set row_height [[[lindex $lane_buffer_list 0] getMaster] getHeight]
set lane_count [llength $lane_registers]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x [expr {round($buffer_centre + ($lane - ($lane_count - 1) / 2.0) * $register_width)}]
    lassign [lindex $lane_registers $lane] rising falling
    place_beside $rising $x [expr {$fence_bottom + 3 * $row_height / 2}]
    place_beside $falling $x [expr {$fence_bottom + 5 * $row_height / 2}]
}
puts "place: $lane_count pairs of capture registers fixed above their lanes' buffers"

# Constant pins
# Synthesis drives the constant pins, the RESET_B pins of the registers without a reset among them, from two tie
# cells, one of them through eight inverters. Timing-driven placement repairs fanout on those nets and keeps the
# buffer trees that it builds, which the timer never checks again, because it propagates no slew on a constant
# net. On run 051 one such buffer drove 0.4 pF at 2.56 ns in sign-off. The buffers and inverters behind each tie
# cell are therefore taken out, their loads go onto a tie net of the value that they saw, and every pin gets a
# tie cell of its own beside it. The repair in timing-driven placement then lets neighbouring pins share a tie
# cell again, up to eight of them, but builds no buffers behind it.
set tie_nets {}
set tie_roots {}
foreach tie [$block getInsts] {
    set tie_master [[$tie getMaster] getName]
    if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set tie_net [[$tie getFirstOutput] getNet]
    if {$tie_net eq "NULL"} continue
    set level [expr {$tie_master eq "sg13g2_tiehi"}]
    lappend tie_roots [list $tie_net $level]
    if {![dict exists $tie_nets $level]} { dict set tie_nets $level $tie_net }
}
set constant_buffers {}
set constant_nets {}
foreach root $tie_roots {
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] match kind]} continue
            set output [[$cell getFirstOutput] getNet]
            if {$output eq "NULL" || [$output getBTermCount] > 0} continue
            set output_level [expr {$kind eq "inv" ? !$level : $level}]
            lappend queue [list $output $output_level]
            lappend constant_buffers $cell
            lappend constant_nets [list $output $output_level]
        }
    }
}
foreach entry $constant_nets {
    lassign $entry net level
    if {![dict exists $tie_nets $level]} {
        set master [[ord::get_db] findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set tie [odb::dbInst_create $block $master constant_tie_$level]
        $tie setLocation {*}[[lindex $constant_buffers 0] getLocation]
        $tie setPlacementStatus PLACED
        dict set tie_nets $level [odb::dbNet_create $block constant_net_$level]
        [$tie getFirstOutput] connect [dict get $tie_nets $level]
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [lsearch -exact $constant_buffers [$load getInst]] >= 0} continue
        $load disconnect
        $load connect [dict get $tie_nets $level]
    }
}
foreach cell $constant_buffers { odb::dbInst_destroy $cell }
foreach entry $constant_nets { odb::dbNet_destroy [lindex $entry 0] }
puts "place: [llength $constant_buffers] buffers and inverters behind tie cells taken out"
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density 0.6 -random_seed 1

# Read registers at their macros
# Every register that an SRAM's read-data pin drives is fixed on the nearest free site within 12 um of the pin's
# column, in the first row outside the macro's halo and the placement blockages that has one, so that the pin
# drives it through a short wire alone. The timing-driven
# spread usually puts them there, but once left one 44 um from its pin (run 048).
set read_registers 0
set farthest_read 0
set site_width [lindex [lindex $rows 0] 4]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
        set row_y [lindex $row 1]
        if {$row_y + $row_height <= [$box yMin] || $row_y >= [$box yMax]} continue
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set level_rows [lmap row $rows { if {[lindex $row 0] > $pin_x || [lindex $row 2] < $pin_x} continue; set row }]
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || ![is_scan_flop [$load getInst]]} continue
            set register [$load getInst]
            place_beside $register $pin_x $pin_y $level_rows [expr {[um 12.0] / $site_width}]
            lassign [$register getLocation] x y
            set farthest_read [expr {max($farthest_read, abs($x - [$pin xMin]) + abs($y - [$pin yMin]))}]
            incr read_registers
        }
    }
}
puts [format "place: %d read registers fixed at their macros' pins, the farthest %.1f um away" $read_registers [ord::dbu_to_microns $farthest_read]]

# Repair and legalize
# repair_design also builds the buffer tree of scan_en, whose net reaches every flop.
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
# Spare cells
# Groups of spare cells for metal-only changes go beside each set of registers that the ports or the macros
# meet, then on the points of a regular grid that have logic near them and no group yet. The contents, pitch
# and reach come from the plan's section on spare cells. Each group is fixed on free rows, so that the
# legalizer moves the logic around it, and every spare input sits on a tie cell of its own.
set spare_pitch 230.0
set spare_search 120.0
set spare_reach 240.0
lassign [spare_site_map] spare_rows spare_blocked
set targets {}
proc registers_named {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { if {![is_scan_flop $inst] || ![regexp $pattern [$inst getName]]} continue; set inst }
}
lappend targets capture [registers_named {^u_afe_capture\.}]
lappend targets fifo [registers_named {^u_rx_fifo\.}]
lappend targets apb [registers_named {^u_apb_slave\.}]
set registers {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set port [driven_port $inst]
    if {$port ne "NULL" && [string match ec_ref* [$port getName]]} { lappend registers $inst }
}
lappend targets ecref $registers
set registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(tx_ref|tx_valid|ec_err)} [$bterm getName]]} continue
    lappend registers {*}[registers_through [$bterm getNet] D 4]
}
lappend targets portin $registers

# Address, write data and read data registers of the macros: the banks by macro column and by the channel or
# strip that their pins face, and the three-level history's single-port macro on its own. Two facing macros
# share a group, since their registers meet in the middle of the channel.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] eq "MX" ? [$box yMax] + [um 50.0] : [$box yMin] - [um 50.0]}]
    set column [expr {[string match *2P* [[$inst getMaster] getName]] ? "[lindex [$inst getLocation] 0],[expr {round($facing / double([um 100.0]))}]" : "history"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set register [register_behind $net 4]
            if {$register ne "NULL"} { dict lappend columns $column $register }
        } elseif {[$iterm isOutputSignal]} {
            foreach register [registers_through $net D 3] { dict lappend columns $column $register }
        }
    }
}
# A bank's read address registers may sit in channel A while its macro faces the lower strip, which would put
# the group's point inside the wall of macros between them. So a group serves the registers within 100 um in
# front of its macros' pins only.
set facing_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *2P* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set front [expr {[$inst getOrient] eq "MX" ? [list [$box yMax] [expr {[$box yMax] + [um 100.0]}]] : [list [expr {[$box yMin] - [um 100.0]}] [$box yMin]]}]
    set facing [expr {[$inst getOrient] eq "MX" ? [$box yMax] + [um 50.0] : [$box yMin] - [um 50.0]}]
    dict lappend facing_columns "[lindex [$inst getLocation] 0],[expr {round($facing / double([um 100.0]))}]" $front
}
dict for {column registers} $columns {
    if {$column eq "history"} continue
    set kept {}
    foreach register $registers {
        set y [lindex [$register getLocation] 1]
        foreach front [dict get $facing_columns $column] {
            if {$y >= [lindex $front 0] && $y <= [lindex $front 1]} { lappend kept $register; break }
        }
    }
    dict set columns $column $kept
}
set index 0
foreach column [lsort -dictionary [dict keys $columns]] {
    set group [expr {$column eq "history" ? "history" : "channel$index"}]
    lappend targets $group [lsort -unique [dict get $columns $column]]
    if {$column ne "history"} { incr index }
}

set points {}
foreach {group registers} $targets {
    if {![llength $registers]} { error "place: no registers found for the spare group $group" }
    lappend points $group [centre_of $registers]
    puts [format "spares: %s beside %d registers" $group [llength $registers]]
}

# Grid points with logic within half a pitch and no group nearer than that. The points alternate row by row,
# so that the squares of Manhattan reach around them tile the plane with half the groups of a square grid.
set bin [um 20.0]
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set occupied [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set core [$block getCoreArea]
set pitch [um $spare_pitch]
set half [expr {$pitch / 2}]
set index 0
set grid_row 0
for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $pitch} {
    set start [expr {[$core xMin] + $half + ($grid_row % 2) * $pitch}]
    incr grid_row
    for {set x $start} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
        set near 0
        foreach {group point} $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $half} { set near 1; break }
        }
        if {$near} continue
        set logic 0
        for {set bx [expr {($x - $half) / $bin}]} {$bx <= ($x + $half) / $bin && !$logic} {incr bx} {
            for {set by [expr {($y - $half) / $bin}]} {$by <= ($y + $half) / $bin} {incr by} {
                if {[dict exists $occupied $bx,$by]} { set logic 1; break }
            }
        }
        if {!$logic} continue
        lappend points [format grid%02d $index] [list $x $y]
        incr index
    }
}

# The spare flops hang on the clk_core tree, so that they are clocked registers like any other and a fix needs
# no clock wire. They stay free of dont_touch, which the tree builder refuses on a sink; their fixed place and
# tied inputs keep repair away from them.
set groups 0
set spare_centres {}
foreach {group point} $points {
    incr groups [add_spare_group $group {*}$point $spare_search [$block findNet clk_core]]
}

# Where the grid leaves logic beyond the reach, mostly beside the macros, one more group goes at the farthest cell
set index 0
while {[lindex [set worst [farthest_logic]] 0] > [um $spare_reach] && $index < 10} {
    lassign $worst distance x y
    puts [format "spares: gap at (%.1f, %.1f), %.1f um from the nearest group" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
    incr groups [add_spare_group [format gap%02d $index] $x $y $spare_search [$block findNet clk_core]]
    incr index
}
puts [format "spares: every logic cell within %.1f um of a group" [ord::dbu_to_microns [lindex [farthest_logic] 0]]]
set spares [get_cells spare_*]
set_dont_touch [get_cells -filter "ref_name != sg13g2_sdfrbpq_1" spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: $groups groups, [llength $spares] cells with their ties"

detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
# An unconstrained endpoint, an unclocked register or a loop stops the flow here
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "place: check_setup is not clean, see $reports/place_check_setup.rpt"
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
