# Functional ECO, second stage: the patched layout timed on extracted wires at both corners, repair confined to
# the patch's cells and nets, incremental routing of what the repair changed, and the final outputs.

set started [clock seconds]
set ::functional_eco_procedures 1
source [file join [file dirname [info script]] functional_eco.tcl]
read_kit_lef
read_kit_corners
read_db $::env(ECO_DIR)/patch.odb
set_layers
set_dont_use $repair_dont_use
set ::clock_tree_built 1
read_constraints
read_shift_mode
set block [ord::get_db_block]
set reports $::env(REPORTS)
set eco_dir $::env(ECO_DIR)

# Contacts are not in the platform's wire estimates; sign-off extracts them with the kit's value
[[ord::get_db_tech] findLayer Cont] setResistance 22.0

# What the patch touched
set touched_cells {}
set touched_nets {}
set listing [open $eco_dir/patch_touched.txt]
foreach line [split [string trim [read $listing]] "\n"] {
    lassign $line kind name
    switch $kind {
        cell { dict set touched_cells $name 1 }
        net { dict set touched_nets $name 1 }
        default { error "functional eco: touched list line not understood: $line" }
    }
}
close $listing

# Extraction at both corners, as the 1.1 ECO stage does it
# The rules hold one model, so each corner reads the nominal SPEF with its capacitance unit scaled by
# sign-off's factors (slow 1.12, fast 0.88); resistance stays nominal.
proc extract_corners {name} {
    global platform eco_dir
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/$name.spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set source [open $eco_dir/$name.spef]
        set target [open $eco_dir/${name}_$corner.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} { set line "*C_UNIT $factor PF" }
            puts $target $line
        }
        close $source
        close $target
    }
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        read_spef -corner $scene_name $eco_dir/${name}_[expr {[string match *slow $scene_name] ? "slow" : "fast"}].spef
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

# Worst setup and hold through each touched net in each scene, ns; a dash where no timed path passes
proc touched_table {} {
    global touched_nets
    set rows {}
    foreach name [lsort [dict keys $touched_nets]] {
        set net [get_nets -quiet $name]
        if {![llength $net]} { error "functional eco: the timer has no net $name" }
        set row [list $name]
        foreach scene [get_scenes] {
            foreach delay {max min} {
                set ends [find_timing_paths -through $net -path_delay $delay -scenes [get_name $scene] -group_path_count 1]
                set worst "-"
                foreach end $ends {
                    set slack [expr {[$end slack] * 1e9}]
                    if {$worst eq "-" || $slack < $worst} { set worst $slack }
                }
                lappend row $worst
            }
        }
        lappend rows $row
    }
    return $rows
}
proc write_touched_table {file rows} {
    set report [open $file w]
    set head [format "%-44s" net]
    foreach scene [get_scenes] { append head [format " %10s %10s" "[get_name $scene] su" "hold"] }
    puts $report $head
    foreach row $rows {
        set line [format "%-44s" [lindex $row 0]]
        foreach value [lrange $row 1 end] {
            append line [format " %10s" [expr {$value eq "-" ? "-" : [format %.3f $value]}]]
        }
        puts $report $line
    }
    close $report
}
proc worst_of {rows column} {
    set worst ""
    foreach row $rows {
        set index 1
        foreach value [lrange $row 1 end] {
            if {$value ne "-" && ($index % 2 == $column) && ($worst eq "" || $value < $worst)} { set worst $value }
            incr index
        }
    }
    return $worst
}

# Timing before repair
extract_corners patch
set before [slack_table]
set touched_before [touched_table]
write_touched_table $reports/functional_eco_touched_before.rpt $touched_before
puts "functional eco: before repair: [dict get $before violations]; touched paths worst setup\
    [worst_of $touched_before 1] ns, hold [worst_of $touched_before 0] ns"

# Repair, confined to the patch
# Every cell and net outside the patch is dont_touch, so the repair can buffer and size only on new paths. The
# repair also tries to legalize what it changed, and that try shifts neighbours and fill even when it fails, so
# every cell keeps its place locked, and any that moved all the same is put back.
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
set places_before {}
set locked {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name [dict keys $touched_cells] { unset_dont_touch [get_cells $name] }
foreach name [dict keys $touched_nets] { unset_dont_touch [get_nets $name] }
set kinds [dict get $before violations]
lift_static_controls
repair_design -slew_margin 10
restore_static_controls
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.03

# Hold left by the repair
# The repair finds no room for hold cells among the fill, so delay cells go in by hand ahead of each endpoint
# that still misses, one at a time. New paths are held to the 1.1 release's worst hold slack (0.107 ns at
# sign-off), so that the change sets no new worst path in either mode.
set hold_aim 0.11
proc hold_misses {margin} {
    global touched_nets
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![dict exists $touched_nets [get_full_name $net]]} continue
        dict set misses [get_full_name $pin] [list $pin [get_full_name $net]]
    }
    return $misses
}
set delay_cells {}
for {set round 0} {$round < 8} {incr round} {
    set misses [hold_misses $hold_aim]
    if {![dict size $misses]} break
    set by_net {}
    dict for {name miss} $misses { dict lappend by_net [lindex $miss 1] [lindex $miss 0] }
    dict for {net pins} $by_net {
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -buffer_name eco_hold -net_name eco_hold_net]
        set name [get_full_name $cell]
        lappend delay_cells $name
        dict set touched_cells $name 1
        dict set touched_nets [get_full_name [get_nets -of_objects [get_pins $name/X]]] 1
        dict set touched_nets $net 1
        puts "functional eco: delay cell $name ahead of [llength $pins] pins of $net"
    }
}
if {[dict size [hold_misses 0.0]]} { puts "functional eco: hold still missed at [dict keys [hold_misses 0.0]]" }
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach inst $locked { $inst setPlacementStatus PLACED }
set put_back 0
dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient]] eq $place} continue
    $inst setOrient [lindex $place 1]
    $inst setLocation {*}[lindex $place 0]
    incr put_back
}
puts "functional eco: $put_back cells put back where they stood before the repair"

# New and resized cells are legalized, every other cell stays
set cells_repaired [cell_snapshot]
set placed {}
set added {}
set resized {}
dict for {name cell} $cells_repaired {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } else {
        continue
    }
    lappend placed [$block findInst $name]
}
set removed {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_repaired $name]} { lappend removed $name }
}
foreach name [concat $added $resized $removed] {
    if {![dict exists $touched_cells $name] && $name ni $added} { error "functional eco: repair changed $name outside the patch" }
}
set fill_removed 0
set rerouted {}
if {[llength $placed]} {
    set fill_removed [legalize_new $placed]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set cells_after [cell_snapshot]
    dict for {name cell} $cells_before {
        if {[dict exists $cells_after $name] && $name ni $resized && [dict get $cells_after $name] ne $cell} {
            error "functional eco: $name moved"
        }
    }
    dict for {name pins} [net_snapshot] {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {$touched} break
            set touched [expr {[lindex $pin 0] in $placed}]
        }
        if {!$touched} continue
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach name $rerouted { dict set touched_nets $name 1 }
    foreach name $added { dict set touched_cells $name 1 }
}
puts "functional eco: repair added [llength $added] cells, resized [llength $resized], removed [llength $removed];\
    [llength $rerouted] nets to route again"
global_route -end_incremental
set marker_count 0
set antenna_count 0
if {[llength $rerouted]} {
    detailed_route -output_drc $reports/functional_eco_repair_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $reports/functional_eco_repair_antenna.rpt]
    set drc [open $reports/functional_eco_repair_drc.rpt]
    set marker_count [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}

# Outputs
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Timing after
if {[llength $rerouted]} { extract_corners final } else {
    foreach suffix {"" _slow _fast} { file copy -force $eco_dir/patch$suffix.spef $eco_dir/final$suffix.spef }
}
set after [slack_table]
set touched_after [touched_table]
write_touched_table $reports/functional_eco_touched_after.rpt $touched_after
set nets [lmap name [lsort [dict keys $touched_nets]] { get_nets $name }]
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -through $nets -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/functional_eco_setup_$name.rpt
    report_checks -through $nets -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/functional_eco_hold_$name.rpt
}
lift_static_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/functional_eco_electrical.rpt
restore_static_controls

# Report of the repair and the timing
set report [open $eco_dir/final.rpt w]
puts $report "Repair of $eco_dir/patch.odb on extracted wires"
puts $report "Cells added: [llength $added]; resized: [llength $resized]; removed: [llength $removed]"
puts $report "Nets routed again: [llength $rerouted]; router markers: $marker_count; antenna violations: $antenna_count"
puts $report "Fill cells taken out: $fill_removed"
foreach name [lsort $added] { puts $report "  added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $resized] { puts $report "  resized $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $removed] { puts $report "  removed $name" }
foreach name [lsort $rerouted] { puts $report "  routed again $name" }
puts $report ""
puts $report "Whole design, ns"
puts $report [format "%-12s %13s %13s %13s %13s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $report [format "%-12s %13.3f %13.3f %13.3f %13.3f" $name \
        [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0] \
        [lindex [dict get $before $name] 1] [lindex [dict get $after $name] 1]]
}
puts $report "Violations before: [dict get $before violations]"
puts $report "Violations after: [dict get $after violations]"
puts $report ""
puts $report "Through the touched nets, worst setup [worst_of $touched_after 1] ns and hold [worst_of $touched_after 0] ns\
    after repair ([worst_of $touched_before 1] and [worst_of $touched_before 0] before)"
close $report
puts "functional eco: after: [dict get $after violations]"
puts "functional eco: done in [expr {[clock seconds] - $started}] s"
