# A trial top around the block's abstract: a buffer beside each of a few pins, in the notch or outside the
# block, routed to it; every net must reach its pin with no violation.
# BLOCK_LEF=... OFFSET="x y" WORK=... openroad -exit -no_init scripts/abstract_trial.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(WORK)
lassign $::env(OFFSET) offset_x offset_y
# A whole number of both signal track pitches (0.48 and 0.42 um), so that at no offset the block's own track
# grid falls on the trial's
set margin 151.2
file mkdir $work

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster dalry_eca]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Pins from the notch, the right edge and the top edge, both directions
set pins {rx_rst_n afe_data[0] rx_fclk afe_data[5] tx_valid clk_core ec_ref[0] scan_out[7] clk_apb apb_psel apb_prdata[0]}

# Netlist: each pin gets a buffer, which a port of the top drives or is driven by
set buses {}
set lines {}
set ports {}
foreach pin $pins {
    set term [$master findMTerm $pin]
    if {$term eq "NULL"} { error "abstract_trial: the abstract has no pin $pin" }
    set name [string map {[ _ ] {}} $pin]
    set wire n_$name
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        dict set buses $bus 1
        set wire "${bus}_bus\[$bit\]"
    }
    if {[$term getIoType] eq "INPUT"} {
        lappend ports "input in_$name"
        lappend lines "  sg13g2_buf_1 b_$name (.A(in_$name), .X($wire));"
    } else {
        lappend ports "output out_$name"
        lappend lines "  sg13g2_buf_1 b_$name (.A($wire), .X(out_$name));"
    }
}
set connections {}
set wires {}
foreach pin $pins {
    set name [string map {[ _ ] {}} $pin]
    if {[regexp {^(\w+)\[\d+\]$} $pin -> bus]} continue
    lappend wires "  wire n_$name;"
    lappend connections ".$pin\(n_$name\)"
}
foreach bus [dict keys $buses] {
    set bits [llength [lsearch -all -inline -glob [lmap term [$master getMTerms] { $term getName }] "$bus\\\[*"]]
    lappend wires "  wire \[[expr {$bits - 1}]:0\] ${bus}_bus;"
    lappend connections ".$bus\(${bus}_bus\)"
}
set file [open $work/trial.v w]
puts $file "module trial ([join [lmap port $ports { lindex $port 1 }] {, }]);"
foreach port $ports { puts $file "  $port;" }
puts $file [join $wires "\n"]
puts $file [join $lines "\n"]
puts $file "  dalry_eca u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $work/trial.v
link_design trial
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
source $platform/make_tracks.tcl
set block [ord::get_db_block]
set origin_x [expr {$margin + $offset_x}]
set origin_y [expr {$margin + $offset_y}]
set instance [$block findInst u_block]
$instance setOrigin [ord::microns_to_dbu $origin_x] [ord::microns_to_dbu $origin_y]
$instance setPlacementStatus FIRM

# Each buffer 30 um off its pin, away from the block: below a pin on the notch's edge, else beyond the edge.
# The trial's own port goes on the die edge that the buffer faces in a straight line: the left edge for a pin in
# the notch, the right or the top edge for the others. The port placer, left to choose, once put a notch pin's
# port on the right edge, whose wire could only cross the block's right arm (run 040).
set die [$block getDieArea]
foreach pin $pins {
    set box [[$master findMTerm $pin] getBBox]
    set x [expr {[ord::dbu_to_microns [$box xMin]] + $origin_x}]
    set y [expr {[ord::dbu_to_microns [$box yMin]] + $origin_y}]
    if {[ord::dbu_to_microns [$box xMax]] >= $width} {
        set x [expr {$x + 30.0}]
        set side right
    } elseif {[ord::dbu_to_microns [$box yMax]] >= $height} {
        set y [expr {$y + 30.0}]
        set side top
    } else {
        set y [expr {$y - 30.0}]
        set side left
    }
    set name [string map {[ _ ] {}} $pin]
    set buffer [$block findInst b_$name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set port [expr {[$block findBTerm in_$name] ne "NULL" ? "in_$name" : "out_$name"}]
    switch $side {
        left { place_pin -pin_name $port -layer Metal3 -location [list 1.0 $y] -pin_size {2.0 0.3} -force_to_die_boundary }
        right { place_pin -pin_name $port -layer Metal3 -location [list [ord::dbu_to_microns [$die xMax]] $y] -pin_size {2.0 0.3} -force_to_die_boundary }
        top { place_pin -pin_name $port -layer Metal2 -location [list $x [ord::dbu_to_microns [$die yMax]]] -pin_size {0.3 2.0} -force_to_die_boundary }
    }
}
detailed_placement
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion
detailed_route -output_drc $work/drc.rpt

# Each pin of the block must meet its net's wire on the pin's layer
set failures 0
set source [open $work/drc.rpt]
set violations [regexp -all {violation type} [read $source]]
close $source
if {$violations} {
    puts "abstract_trial: FAIL $violations routing violations"
    incr failures
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach pin $pins {
    set iterm [$instance findITerm $pin]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set reached 0
    if {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$piece cget -layer] ne $layer} continue
                if {[$shape xMin] <= [$pin_box xMax] && [$shape xMax] >= [$pin_box xMin]
                    && [$shape yMin] <= [$pin_box yMax] && [$shape yMax] >= [$pin_box yMin]} { set reached 1 }
            }
        }
    }
    puts [format "abstract_trial: %-13s %-9s %s" $pin [$layer getName] [expr {$reached ? "reached" : "FAIL not reached"}]]
    if {!$reached} { incr failures }
}
if {$failures} { exit 1 }
puts "abstract_trial: every pin reached with no violation, the block $offset_x $offset_y um off the track grid"
