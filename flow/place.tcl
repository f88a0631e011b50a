# Placement: a first spread for the scan order, chain stitching, then timing-driven placement and repair.

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_kit_lef
read_kit_liberty
read_db $::env(RESULTS)/pdn.odb
set_layers
set_dont_use $repair_dont_use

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

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density 0.6 -random_seed 1

# Repair and legalize
# repair_design also builds the buffer tree of scan_en, whose net reaches every flop.
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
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
