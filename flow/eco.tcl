# ECO on the routed design with its clock input: extracted timing in every scene, repair of what fails,
# incremental routing.

set started [clock seconds]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] layout_changes.tcl]
read_kit_lef
read_kit_corners
read_db $::env(RESULTS)/clock_input.odb
set_layers
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_constraints
read_shift_mode
set block [ord::get_db_block]
set reports $::env(REPORTS)
puts "eco: design and constraints read in [expr {[clock seconds] - $started}] s"

# Contacts are not in the platform's wire estimates; sign-off extracts them with the kit's value
[[ord::get_db_tech] findLayer Cont] setResistance 22.0

# Extraction at both corners
# The rules hold one model and the router's extraction has no adjust_rc, so each corner reads the nominal SPEF
# with its capacitance unit scaled by sign-off's factors (slow 1.12, fast 0.88); resistance stays nominal.
proc extract_corners {} {
    global platform
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(RESULTS)/eco.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set source [open $::env(RESULTS)/eco.spef]
        set target [open $::env(RESULTS)/eco_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} { set line "*C_UNIT $factor PF" }
            puts $target $line
        }
        close $source
        close $target
    }
    foreach scene [get_scenes] {
        set name [get_name $scene]
        read_spef -corner $name $::env(RESULTS)/eco_[expr {[string match *slow $name] ? "slow" : "fast"}].spef
    }
}

# Worst setup and hold of each scene in ns, and the count of each kind of violation over all scenes
proc slack_table {} {
    set table {}
    foreach scene [get_scenes] {
        dict set table [get_name $scene] [list \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    set setup [sta::endpoint_violation_count max]
    set hold [sta::endpoint_violation_count min]
    lift_static_controls
    dict set table violations [list setup $setup hold $hold \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    restore_static_controls
    return $table
}

proc report_violations {file} {
    close [open $file w]
    foreach scene [get_scenes] {
        set report [open $file a]
        puts $report "scene [get_name $scene]"
        close $report
        report_check_types -scenes [get_name $scene] -violators -max_delay -min_delay -max_slew -max_capacitance \
            -max_fanout -digits 3 >> $file
    }
}

# Timing before
extract_corners
set before [slack_table]
report_violations $reports/eco_violations_before.rpt
dict with before violations {
    puts "eco: before: $setup setup, $hold hold, $slew slew, $capacitance capacitance, $fanout fanout violations"
}
puts "eco: extracted and timed at [expr {[clock seconds] - $started}] s"

set added {}
set resized {}
set removed {}
set moved {}
set rerouted {}
set after $before
set kinds [dict get $before violations]
if {[tcl::mathop::+ {*}[dict values $kinds]] > 0} {
    lassign [cell_snapshot] cells_before fill_before
    lassign [net_snapshot] nets_before wires_before
    global_route -start_incremental

    # Repair on extracted wires
    # The margins cover the gap between estimated and extracted wires on new nets, so they are far smaller than
    # the routing stage's and leave paths that meet alone.
    if {[dict get $kinds slew] + [dict get $kinds capacitance] + [dict get $kinds fanout] > 0} {
        lift_static_controls
        repair_design -slew_margin 10
        restore_static_controls
    }
    if {[dict get $kinds setup] > 0} {
        repair_timing -setup -setup_margin 0.03
    }
    if {[dict get $kinds hold] > 0} {
        repair_timing -hold -hold_margin 0.03
    }
}

# Legalize new and resized cells
# Fill leaves no free site, so it is taken out and put back, and only the unchanged cells are locked.
if {[info exists cells_before]} {
    set cells_repaired [lindex [cell_snapshot] 0]
    set unchanged {}
    dict for {name cell} $cells_repaired {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} continue
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    remove_fillers
    detailed_placement
    foreach inst $unchanged { $inst setPlacementStatus PLACED }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # What changed
    lassign [cell_snapshot] cells_after fill_after
    set changes [cell_changes $cells_before $cells_after]
    dict with changes {}
    set fill_removed [llength [missing $fill_before $fill_after]]
    set fill_inserted [llength [missing $fill_after $fill_before]]
}
set changed [llength [concat $added $resized $removed $moved]]

# Incremental routing
# Nets whose pins changed or moved lose their wires and are routed again; the others keep theirs.
if {$changed > 0} {
    set rerouted [unwire_touched $nets_before $changes]
    puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
        [llength $moved] moved, [llength $rerouted] nets to route again, at [expr {[clock seconds] - $started}] s"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
    puts "eco: $antenna_count antenna violations"
    set markers [router_markers $reports/eco_drc.rpt]
    set marker_count [tcl::mathop::+ 0 {*}[dict values $markers]]
    set new_markers [llength [missing $markers [router_markers $reports/clock_input_drc.rpt]]]
    puts "eco: $marker_count router markers, $new_markers of them not left by the clock input stage, at\
        [expr {[clock seconds] - $started}] s"

    set unlisted [moved_aside $wires_before $rerouted]
} elseif {[info exists cells_before]} {
    global_route -end_incremental
}

# Outputs
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/eco.def
write_verilog $::env(RESULTS)/eco.v

# Timing after
if {$changed > 0} {
    extract_corners
    set after [slack_table]
}
report_violations $reports/eco_violations_after.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/eco_hold.rpt

# Report of the change
set report [open $reports/eco.rpt w]
puts $report "ECO of $::env(RESULTS)/clock_input.odb"
if {$changed == 0} {
    puts $report "No change: no cell was added, resized, removed or moved, and the routing was not touched."
} else {
    puts $report "Cells added: [llength $added]; resized: [llength $resized]; removed: [llength $removed];\
        moved: [llength $moved]"
    puts $report "Nets routed again: [llength $rerouted]; wires changed on [llength $unlisted] more nets, moved aside\
        by the router"
    puts $report "Fill cells taken out: $fill_removed; put in: $fill_inserted"
    puts $report "Router markers: $marker_count, of which $new_markers not left by the clock input stage"
    puts $report "Antenna violations: $antenna_count"
    foreach {label names} [list added $added resized $resized moved $moved] {
        foreach name [lsort $names] {
            puts $report "  $label $name [[[$block findInst $name] getMaster] getName]"
        }
    }
    foreach name [lsort $removed] {
        puts $report "  removed $name [lindex [dict get $cells_before $name] 0]"
    }
    foreach name [lsort $rerouted] { puts $report "  routed again $name" }
    foreach name [lsort $unlisted] { puts $report "  moved aside $name" }
}
puts $report ""
puts $report [format "%-12s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $report [format "%-12s %13.3f %13.3f %13.3f %13.3f" $name \
        [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0] \
        [lindex [dict get $before $name] 1] [lindex [dict get $after $name] 1]]
}
puts $report ""
puts $report "Violations before: [dict get $before violations]"
puts $report "Violations after: [dict get $after violations]"
close $report
puts "eco: after: [dict get $after violations]"
puts "eco: done in [expr {[clock seconds] - $started}] s"
