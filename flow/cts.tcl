# Clock trees, timing repair at the slow and fast corners, and legalization.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_kit_lef
read_kit_corners
read_db $::env(RESULTS)/place.odb
set_layers
set_dont_use $repair_dont_use
read_constraints

# Root buffer
# The clk_core port is on the right edge, some 900 um from the middle of its sinks. The tree builder starts
# that trunk where it sees fit. With the output registers fixed at the right edge it started mid-way, and the
# port drove 125 fF of wire, so the chip's driver set part of the insertion. The root is therefore a buffer
# of the tree's largest size on the sites next to the pin, fixed and kept, and the tree is built from its
# output.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set pin [$clock_port getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set nearest {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$pin xMin] - [um 10.0]} continue
    set distance [expr {abs([$box yMin] + [$box yMax] - 2 * $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $row] }
}
if {$nearest eq ""} { error "cts: no row reaches the clk_core pin" }
set row [lindex $nearest 1]
set box [$row getBBox]
set site [[$row getSite] getWidth]
set root_x [expr {[$box xMax] - [$root_master getWidth] - ([um 2.0] + $site - 1) / $site * $site}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_root_clk_core \
    -net_name clk_core_root -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [$box yMin]]]
set root [[lindex [[$clock_port getNet] getITerms] 0] getInst]
$root setOrient [$row getOrient]
$root setLocation $root_x [$box yMin]
$root setPlacementStatus FIRM
set_dont_touch [$root getName]

# Trees
# The kit's fanout limit of 8 applies to clock nets too, so no cluster may hold more sinks than that. Leaf
# clusters may span 100 um, because each correlator lane's 22 gated registers spread over 150 to 230 um and a
# 60 um leaf took only about four of them. The router's own options on skew and slew come from the tool
# settings.
estimate_parasitics -placement
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} { set tree_options $::env(CLOCK_TREE_OPTIONS) }
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 {*}$tree_options

# Wide tree nets
# The tree builder bounds its clusters of sinks, not the buffers that a root drives, and once gave the clk_apb
# port ten. A net of the trees with more than eight loads gets one more level of buffers, its loads taken in
# groups of eight from left to right, so that every load keeps the same number of stages. Antenna diodes are
# no fanout and stay on the net.
proc split_wide_clock_net {net limit} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend loads [list $x "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $loads] <= $limit} return
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set name [$net getName]
    for {set group 0} {$group < $groups} {incr group} {
        set pins {}
        foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lappend pins [lindex $load 1] }
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -buffer_name ${name}_split_$group -net_name ${name}_split_$group
    }
    puts "cts: $name had [llength $loads] loads, split into $groups"
}
set block [ord::get_db_block]
set tree_nets {}
foreach port {clk_core rx_fclk clk_apb} { lappend tree_nets [$block findNet $port] }
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend tree_nets [$iterm getNet] }
    }
}
foreach net $tree_nets { split_wide_clock_net $net 8 }

# Capture registers on one leaf
# The falling-edge capture registers share the inverter that synthesis put on rx_fclk, but the tree builder
# spreads the rising-edge ones over leaves of different depth when it balances the rest of the rx_fclk tree,
# which once left one lane 19 ps later than the others. They are therefore moved onto a leaf of their own, a
# copy of the leaf buffer that holds most of them, on the same parent net, so that every lane sees the same
# clock. The registers are those that an AFE lane reaches through its input buffer and that the timer clocks on
# rx_fclk's rising edge, one a lane. A leaf may be a buffer or an inverter, and a copy of the leaf's own cell
# keeps its edge.
set rising_edge {}
# The timer's names drop the escapes that the database's names keep
foreach cell [all_registers -rise_clock rx_fclk -cells] { dict set rising_edge [string map {\\ {}} [get_full_name $cell]] 1 }
set rising {}
set lanes 0
foreach bterm [$block getBTerms] {
    if {![string match afe_data* [$bterm getName]]} continue
    incr lanes
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} continue
        foreach load [[[$buffer findITerm X] getNet] getITerms] {
            set register [$load getInst]
            if {![is_scan_flop $register] || [[$load getMTerm] getName] ne "D"} continue
            if {![dict exists $rising_edge [string map {\\ {}} [$register getName]]]} continue
            set clock_net [[$register findITerm CLK] getNet]
            dict lappend rising [$clock_net getName] $register
        }
    }
}
set found [llength [concat {*}[dict values $rising]]]
if {$found != $lanes} { error "cts: $found rising-edge capture registers for $lanes AFE lanes" }
set count 0
foreach net_name [dict keys $rising] {
    set registers [dict get $rising $net_name]
    if {[llength $registers] > $count} { set count [llength $registers]; set main_net [$block findNet $net_name] }
}
set main_driver [lindex [lmap pin [$main_net getITerms] { if {![$pin isOutputSignal]} continue; $pin getInst }] 0]
set parent [[lindex [lmap pin [$main_driver getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0] getNet]
set leaf [odb::dbInst_create $block [$main_driver getMaster] clkbuf_capture_rise]
set leaf_net [odb::dbNet_create $block clknet_capture_rise]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $parent
set output_pin [lindex [lmap pin [$main_driver getITerms] { if {![$pin isOutputSignal]} continue; [$pin getMTerm] getName }] 0]
[$leaf findITerm $output_pin] connect $leaf_net
set registers [concat {*}[dict values $rising]]
set sum_x 0
set sum_y 0
foreach register $registers {
    [$register findITerm CLK] connect $leaf_net
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
$leaf setPlacementStatus PLACED
# A leaf left with no sink goes
foreach net_name [dict keys $rising] {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] > 1} continue
    foreach pin [$net getITerms] { odb::dbInst_destroy [$pin getInst] }
    odb::dbNet_destroy $net
}
puts "cts: [llength $registers] rising-edge capture registers from [dict size $rising] leaves moved to clkbuf_capture_rise on [$parent getName]"
global_connect

# Port budgets count from the trees' mean arrival, so the constraints are read again now that the trees stand
set ::clock_tree_built 1
read_constraints
read_shift_mode
estimate_parasitics -placement

# Read registers behind their macro's clock
# An SRAM's read path has no room for a read register clocked ahead of its macro (the plan's SRAM read clock
# budget). The registers hang one clock gate below the macro's clock pin, which on runs 034 and 035 left them
# 0.06 to 0.25 ns later, but the tree builder balances the gated branches against the free ones and does not
# hold that sign. So once the trees stand, a macro whose read path has less than
# 0.15 ns of setup slack gets a buffer in front of the clock gate of its read registers, which delays them by
# about 0.1 ns; a second one where that is not enough. Moving the gate onto the macro's own leaf instead gave
# 0.33 to 0.43 ns and broke the skew limit (run 036).
proc gate_behind {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} { return $driver }
        if {![string match sg13g2_buf* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc read_gate {macro} {
    set gates {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![is_scan_flop [$load getInst]] || [[$load getMTerm] getName] ne "D"} continue
            set gate [gate_behind [[[$load getInst] findITerm CLK] getNet]]
            if {$gate eq ""} { error "cts: no clock gate in front of [[$load getInst] getName], a read register of [$macro getName]" }
            if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
        }
    }
    if {[llength $gates] != 1} { error "cts: [llength $gates] clock gates in front of the read registers of [$macro getName]" }
    return [lindex $gates 0]
}
# The worst setup slack of the paths from a macro's clock pins, which are its reads. The timer's names drop the
# escapes that the database's names keep.
proc read_slack {macro} {
    set name [string map {\\ {}} [$macro getName]]
    set cell ""
    foreach candidate [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        if {[string map {\\ {}} [get_full_name $candidate]] eq $name} { set cell $candidate }
    }
    if {$cell eq ""} { error "cts: the timer has no macro $name" }
    set clocks [get_pins -of_objects $cell -filter "lib_pin_name =~ *_CLK"]
    set ends [find_timing_paths -path_delay max -from $clocks -group_path_count 1]
    if {![llength $ends]} { error "cts: no read path from $name" }
    get_property [lindex $ends 0] slack
}
set delays 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set gate [read_gate $macro]
    for {set added 0} {$added < 2} {incr added} {
        set slack [read_slack $macro]
        puts [format "cts: read path of %s has %.3f ns of setup slack" [$macro getName] $slack]
        if {$slack >= 0.15} break
        lassign [$gate getLocation] x y
        insert_buffer -load_pins [list "[$gate getName]/CLK"] -buffer_cell sg13g2_buf_2 \
            -buffer_name clkbuf_read_delay_$delays -net_name clknet_read_delay_$delays \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "cts: clkbuf_read_delay_$delays put in front of [$gate getName]"
        incr delays
        estimate_parasitics -placement
    }
}

# The tree must hang from the root buffer, with the port driving nothing else
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1 || [[lindex $port_loads 0] getInst] ne $root} {
    error "cts: the clk_core port drives [llength $port_loads] pins, not the root buffer alone"
}
puts [format "cts: clk_core root %s at (%.2f, %.2f)" [$root getName] [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [$box yMin]]]

set reports $::env(REPORTS)
report_clock_latency -digits 3 > $reports/cts_latency_before_repair.rpt

# Repair
# Hold is repaired in both modes with 0.1 ns in hand, because hold into the SRAMs' address and data pins
# (up to 0.85 ns) left misses at sign-off with less.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -scenes $corner -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
