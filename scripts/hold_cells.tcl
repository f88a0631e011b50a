# Hold cells of the routed layout by the mode that needs them, the check that asked for them and the kind of path
# they serve, and the delay cells of other names beside them.
#   ROUTED_DEF=... SPEF=... CORNER=slow|fast MODE=func|shift ROWS=func_fast.tsv openroad -exit -no_init scripts/hold_cells.tcl
#   ROWS="func_slow.tsv shift_slow.tsv func_fast.tsv shift_fast.tsv" TABLE=hold_cells.txt openroad -exit -no_init scripts/hold_cells.tcl
# SDC_DIR names another folder of func.sdc and shift.sdc, to judge a layout under the constraints it was built with.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/checkout_path.tcl
set modes {func shift}
set corners {slow fast}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_cells: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "hold_cells: no such file or empty: $path" }
    return $path
}

# Worst hold path through every hold cell, and through every delay cell not named so, in one mode at one corner
# The two modes cannot share a session: reading the second SDC either crashes the timer or trips the port
# budgets' guard on reference pins. Each mode is timed on its own, as sign-off does.
proc time_mode {} {
    global root modes corners
    set mode [need MODE]
    set corner [need CORNER]
    if {$mode ni $modes} { error "hold_cells: unknown mode $mode" }
    switch $corner {
        slow { set cells sg13g2_stdcell_slow_1p08V_125C; set sram_corner slow_1p08V_125C }
        fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
        default { error "hold_cells: unknown corner $corner" }
    }
    set platform [need FLOW_HOME]/platforms/ihp-sg13g2
    set sram [need PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
    set routed [need_file [need ROUTED_DEF]]
    set spef [need_file [need SPEF]]
    set sdc [need_file [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "$root/constraints"}]/$mode.sdc]
    set rows_file [need ROWS]

    read_lef [need_file $platform/lef/sg13g2_tech.lef]
    read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
    foreach macro $macros { read_lef [need_file $sram/lef/$macro.lef] }
    read_liberty [need_file $platform/lib/$cells.lib]
    foreach macro $macros { read_liberty [need_file $sram/lib/${macro}_$sram_corner.lib] }
    read_def $routed
    read_spef $spef

    # Parasitics cover every net
    # Unloaded outputs (unused SRAM read bits, unused APB address bits) have no wires and no parasitics, so
    # only a driver with a load counts as missing.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "hold_cells: no parasitic annotation report"
    }
    set missing 0
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "hold_cells: unannotated driver $name not found in the layout"
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
    }
    if {$missing} { error "hold_cells: $missing loaded nets have no parasitics in $spef" }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    suppress_message STA 1010

    # Hold cells are named hold<digits> by the repair. Delay cells of other names (port buffers and rebuffers, the
    # functional ECO's eco_hold*) are timed too and kept apart in the table.
    set timed {}
    foreach cell [get_cells -quiet hold*] {
        if {[regexp {^hold\d+$} [get_full_name $cell]]} { dict set timed [get_full_name $cell] hold }
    }
    set hold_count [dict size $timed]
    if {!$hold_count} { error "hold_cells: no instance named hold<digits> in $routed" }
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
        if {![dict exists $timed [get_full_name $cell]]} { dict set timed [get_full_name $cell] delay }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set rows [list [format "# hold_cells mode %s corner %s worst_hold_ns %.4f cells %d delay_cells %d" $mode $corner $worst \
        $hold_count [expr {[dict size $timed] - $hold_count}]] "# layout [file normalize $routed]" "# parasitics [file normalize $spef]"]
    dict for {name kind} $timed {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set area [get_property [lindex [get_lib_cells */$master] 0] area]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { error "hold_cells: $name ($master) has [llength $inputs] inputs" }
        set path [lindex [find_timing_paths -through $inputs -path_delay min -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            lappend rows [join [list $name $master $area - - - - - - - - - - - - - $kind - -] "\t"]
            continue
        }

        # Delay of this cell, of every hold cell on the path, and of every hold or delay cell on it, from the
        # arrivals at their pins
        set own ""
        set chain 0.0
        set delay_chain 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set owner [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $timed $owner]} {
                    set delay [expr {$arrival - $previous}]
                    set delay_chain [expr {$delay_chain + $delay}]
                    if {[dict get $timed $owner] eq "hold"} { set chain [expr {$chain + $delay}] }
                    if {$owner eq $name} { set own $delay }
                }
            }
            set previous $arrival
        }
        if {$own eq ""} { error "hold_cells: the worst path through $name does not pass its output" }

        set start [get_property $path startpoint]
        set start_kind [expr {[$start is_top_level_port] ? "port" : "pin"}]
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} {
            set end_master port
            set end_pin [get_full_name $end]
            set macro 0
        } else {
            set end_cell [get_cells -of_objects $end]
            set end_master [get_property $end_cell ref_name]
            set end_pin [get_property $end lib_pin_name]
            set macro [[[ord::get_db] findMaster $end_master] isBlock]
        }
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path $side]
            if {$clock eq ""} {
                lappend clocks - -
            } else {
                lappend clocks [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
            }
        }
        lappend rows [join [list $name $master $area [format %.4f [get_property $path slack]] [format %.4f $own] \
            [format %.4f $chain] [get_full_name $start] $start_kind {*}[lrange $clocks 0 1] [get_full_name $end] $end_master \
            $end_pin $macro {*}[lrange $clocks 2 3] $kind [string map {" " _} [$path check_role]] \
            [format %.4f $delay_chain]] "\t"]
    }
    set file [open $rows_file w]
    puts $file [join $rows "\n"]
    close $file
    puts [format "hold_cells: %s %s, %d hold cells and %d other delay cells, worst hold slack %.3f ns" $mode $corner \
        $hold_count [expr {[dict size $timed] - $hold_count}] $worst]
}

set fields {cell master area slack delay chain start start_kind launch_clock launch_port end end_master end_pin macro capture_clock
    capture_port kind role delay_chain}

proc read_rows {} {
    global modes corners fields
    set found {}
    foreach path [need ROWS] {
        set file [open [need_file $path]]
        set lines [split [string trimright [read $file] "\n"] "\n"]
        close $file
        if {![regexp {^# hold_cells mode (\S+) corner (\S+) worst_hold_ns (\S+) cells (\d+) delay_cells (\d+)$} [lindex $lines 0] \
                -> mode corner worst count delay_count]
            || ![regexp {^# layout (.+)$} [lindex $lines 1] -> layout] || ![regexp {^# parasitics (.+)$} [lindex $lines 2] -> spef]} {
            error "hold_cells: $path has no header lines"
        }
        if {$mode ni $modes || $corner ni $corners} { error "hold_cells: $path is for an unknown mode or corner" }
        if {[dict exists $found $mode,$corner]} { error "hold_cells: two files for $mode at $corner" }
        set cells {}
        set kinds {hold 0 delay 0}
        foreach line [lrange $lines 3 end] {
            set values [split $line "\t"]
            if {[llength $values] != [llength $fields]} { error "hold_cells: unparsed line in $path: $line" }
            set row {}
            foreach field $fields value $values { dict set row $field $value }
            if {[dict get $row kind] ni {hold delay}} { error "hold_cells: unparsed line in $path: $line" }
            dict set cells [dict get $row cell] $row
            dict incr kinds [dict get $row kind]
        }
        if {[dict get $kinds hold] != $count || [dict get $kinds delay] != $delay_count} {
            error "hold_cells: $path holds [dict get $kinds hold] hold and [dict get $kinds delay] delay cells, its header $count and $delay_count"
        }
        dict set found $mode,$corner [dict create worst $worst cells $cells source $path layout $layout spef $spef]
    }
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $found $mode,$corner]} { error "hold_cells: no file for $mode at $corner" }
        }
    }
    set names [lsort [dict keys [dict get $found func,slow cells]]]
    set layout [dict get $found func,slow layout]
    dict for {key session} $found {
        if {[lsort [dict keys [dict get $session cells]]] ne $names} { error "hold_cells: the files do not name the same hold cells" }
        if {[dict get $session layout] ne $layout} { error "hold_cells: the files come from different layouts" }
    }
    return $found
}

# Slack that the path would keep without this cell (alone), or without every hold cell on it (series); for a
# delay cell of another name, without every hold or delay cell on it
proc margin {row criterion} {
    if {[dict get $row slack] eq "-"} { return "" }
    if {$criterion eq "alone"} {
        set field delay
    } else {
        set field [expr {[dict get $row kind] eq "hold" ? "chain" : "delay_chain"}]
    }
    expr {[dict get $row slack] - [dict get $row $field]}
}

# Hold check on a data, scan, enable or address pin or an output port, or removal check on a reset pin
proc check_of {row} {
    expr {[string match *removal* [dict get $row role]] ? "removal" : "hold"}
}

# {group row checks}: the modes that need the cell (func, shift, both, neither), the path that decides its
# class, and the check of each mode that needs it; empty where no mode times a path through it
proc judge {sessions cell criterion} {
    global modes corners
    set needs {}
    set best {}
    set closest {}
    foreach mode $modes {
        foreach corner $corners {
            set row [dict get $sessions $mode,$corner cells $cell]
            set left [margin $row $criterion]
            if {$left eq ""} continue
            if {$left < 0} {
                if {$mode ni $needs} { lappend needs $mode }
                if {![dict exists $best $mode] || $left < [lindex [dict get $best $mode] 0]} { dict set best $mode [list $left $row] }
            }
            if {$closest eq "" || $left < [lindex $closest 0]} { set closest [list $left $row] }
        }
    }
    if {$closest eq ""} { return {} }
    set checks {}
    foreach mode $needs { dict set checks $mode [check_of [lindex [dict get $best $mode] 1]] }
    switch [llength $needs] {
        0 { return [list neither [lindex $closest 1] $checks] }
        1 { return [list $needs [lindex [dict get $best $needs] 1] $checks] }
        default { return [list both [lindex [dict get $best func] 1] $checks] }
    }
}

proc is_scan_flop {master} { string match sg13g2_sdf* $master }

proc classify {row group} {
    set master [dict get $row end_master]
    set pin [dict get $row end_pin]
    set check [check_of $row]
    if {([is_scan_flop $master] && $pin eq "SCD") || [string match sg13g2_dllrq* $master]} { return scan }
    if {$group eq "shift" && [is_scan_flop $master] && $pin eq "D"} { return shift_d }
    if {$group eq "shift" && $check eq "removal"} { return shift_reset }
    if {[dict get $row launch_clock] ne [dict get $row capture_clock] || [dict get $row launch_port] ne [dict get $row capture_port]} {
        return crossing
    }
    if {[dict get $row start_kind] eq "port"} { return port }
    if {[dict get $row macro]} { return sram }
    if {$check eq "removal"} { return same_domain_reset }
    if {[is_scan_flop $master] && $pin eq "D"} { return same_domain_d }
    return other
}

set classes {scan shift_d shift_reset crossing port sram same_domain_d same_domain_reset other}
set class_names {
    scan "scan chains and lockup latches" shift_d "functional D, needed only in shift"
    shift_reset "functional reset, removal only in shift" crossing "crossings" port "port inputs" sram "SRAM pins"
    same_domain_d "same-domain functional D" same_domain_reset "same-domain functional reset" other "other"
}
set checks {hold removal}
set check_names {hold "hold check" removal "removal check"}
set groups {func shift both neither}
set group_names {func "func only" shift "shift only" both "both modes" neither "neither" total "total"}

# A tally by KEYS (with a total) and mode group, each entry {cells area}
proc empty_tally {keys} {
    global groups
    set tally {}
    foreach key [concat $keys total] { foreach group [concat $groups total] { dict set tally $key $group {0 0.0} } }
    return $tally
}

proc count_in {tallyName key group area} {
    upvar $tallyName tally
    foreach entry [list [list $key $group] [list $key total] [list total $group] [list total total]] {
        lassign [dict get $tally {*}$entry] count sum
        dict set tally {*}$entry [list [incr count] [expr {$sum + $area}]]
    }
}

proc table_lines {title keys names tally} {
    global groups group_names
    set header [format "%-40s" $title]
    foreach group [concat $groups total] { append header [format " %16s" [dict get $group_names $group]] }
    set lines [list $header [format "%-40s%s" "" [string repeat [format " %16s" "cells      um2"] 5]]]
    foreach key [concat $keys total] {
        set line [format "%-40s" [expr {$key eq "total" ? "total" : [dict get $names $key]}]]
        foreach group [concat $groups total] {
            lassign [dict get $tally $key $group] count sum
            append line [format " %5d %10.1f" $count $sum]
        }
        lappend lines $line
    }
    return $lines
}

proc write_table {} {
    global modes corners classes class_names checks check_names groups
    set sessions [read_rows]
    set table_file [need TABLE]
    set all [dict get $sessions func,slow cells]
    set cells {}
    set delay_cells {}
    foreach name [lsort [dict keys $all]] {
        if {[dict get $all $name kind] eq "hold"} { lappend cells $name } else { lappend delay_cells $name }
    }

    set unclassified {}
    set tallies {}
    set ends {}
    set pins {}
    set others {}
    set mixed {}
    set shift_removal {}
    set verdicts {}
    foreach criterion {alone series} {
        set by_class [empty_tally $classes]
        set by_check [empty_tally $checks]
        set delay_by_check [empty_tally $checks]
        foreach cell [concat $cells $delay_cells] {
            set kind [dict get $all $cell kind]
            set judged [judge $sessions $cell $criterion]
            if {![llength $judged]} {
                if {$kind eq "hold" && $cell ni $unclassified} { lappend unclassified $cell }
                dict set verdicts $cell $criterion {}
                continue
            }
            lassign $judged group row needing
            set class [classify $row $group]
            set check [check_of $row]
            set area [dict get $row area]
            dict set verdicts $cell $criterion [list $group $check $class $row]
            if {[llength [lsort -unique [dict values $needing]]] > 1} { dict set mixed $cell $criterion $needing }
            if {$group eq "shift" && $check eq "removal"} { dict lappend shift_removal $criterion $cell }
            if {$kind eq "delay"} {
                count_in delay_by_check $check $group $area
                continue
            }
            count_in by_class $class $group $area
            count_in by_check $check $group $area
            if {$criterion eq "series"} {
                dict incr ends "$class\t[dict get $row end]"
                dict incr pins "[regsub {\[\d+\]$} [dict get $row end_pin] {[*]}] ([dict get $row end_master])"
            }
            if {$class eq "other"} { lappend others "$criterion $cell: [dict get $row start] -> [dict get $row end]" }
        }
        dict set tallies $criterion [dict create class $by_class check $by_check delay $delay_by_check]
    }

    set lines {}
    lappend lines "Hold cells (instances named hold<digits>) by the mode that needs them, the check that asked for them and"
    lappend lines "the kind of path they serve, and the delay cells of other names beside them."
    lappend lines "Written by make hold-cells (scripts/hold_cells.tcl) from one session per mode and corner."
    lappend lines "Layout: [checkout_path [dict get $sessions func,slow layout]]"
    foreach mode $modes {
        foreach corner $corners {
            set session [dict get $sessions $mode,$corner]
            lappend lines "  $mode $corner: [checkout_path [dict get $session source]], parasitics [checkout_path [dict get $session spef]]"
        }
    }

    # The figure that a release after 1.2 must bring to zero
    set shift_only {}
    lappend lines ""
    lappend lines "Cells that only shift mode's removal check needs, on a functional reset path (alone / in series):"
    foreach kind {hold delay} label {"hold cells" "other delay cells"} {
        set line [format "  %-20s" $label]
        foreach criterion {alone series} {
            set found {}
            foreach cell [expr {[dict exists $shift_removal $criterion] ? [dict get $shift_removal $criterion] : {}}] {
                if {[dict get $all $cell kind] eq $kind} { lappend found $cell }
            }
            append line [format " %4d" [llength $found]]
            if {$criterion eq "series"} { set named $found }
        }
        if {[llength $named]} { append line "   [join [lrange $named 0 11]][expr {[llength $named] > 12 ? " ..." : ""}]" }
        lappend lines $line
        lappend shift_only {*}$named
    }

    lappend lines ""
    lappend lines "How a cell is judged:"
    lappend lines "- Only the worst hold path through the cell is looked at, in each mode at each corner. The check is"
    lappend lines "  that of the path's endpoint: a hold check at a data, scan, SRAM or gate-enable pin or an output"
    lappend lines "  port, or a removal check at an asynchronous reset pin (RESET_B)."
    lappend lines "- Taking a cell out is taken to remove just its own delay from that path and to change no other"
    lappend lines "  delay, load or wire. A mode needs the cell if, at either corner, the path would then miss hold"
    lappend lines "  or removal."
    lappend lines "- Alone: the path's slack less the cell's own delay is below 0. This misses cells in series, none of"
    lappend lines "  which is needed alone but which are needed together, so it is a lower bound."
    lappend lines "- In series: the path's slack less the delay of every hold cell on it is below 0. This counts a"
    lappend lines "  cell that another cell on the same path could stand in for, so it is an upper bound."
    lappend lines "- The repair's margin (0.1 ns at the clock tree, 0.15 ns on global routes) counts for nothing, so a"
    lappend lines "  cell that only keeps that margin is needed by neither mode."
    lappend lines "- The class and the check come from the path in the mode that needs the cell, func first, at the"
    lappend lines "  corner where it is needed most; for a cell that neither mode needs, from the path nearest to"
    lappend lines "  needing it. The first class that matches, in the order of the table, is taken. A port input is a"
    lappend lines "  path that starts at an input port, a crossing one whose launch and capture clocks, or their"
    lappend lines "  ports, differ."
    lappend lines "- Delay cells (sg13g2_dlygate*) not named hold<digits> are judged in the same way, but in series"
    lappend lines "  with every hold or delay cell on the path, and are counted apart and listed one by one below."
    foreach criterion {alone series} title {"Needed alone" "Needed in series"} {
        set tally [dict get $tallies $criterion]
        lappend lines ""
        lappend lines "$title, hold cells"
        lappend lines {*}[table_lines class $classes $class_names [dict get $tally class]]
        lappend lines ""
        lappend lines {*}[table_lines "hold cells by check" $checks $check_names [dict get $tally check]]
        lappend lines ""
        lappend lines {*}[table_lines "other delay cells by check" $checks $check_names [dict get $tally delay]]
    }
    if {[dict size $mixed]} {
        lappend lines ""
        lappend lines "Cells that the two modes need for different checks:"
        dict for {cell by_criterion} $mixed {
            dict for {criterion needing} $by_criterion { lappend lines "  $criterion $cell: $needing" }
        }
    }

    lappend lines ""
    lappend lines [format "%-40s %16s %16s" "worst hold slack of the design, ns" func shift]
    foreach corner $corners {
        lappend lines [format "%-40s %16.3f %16.3f" $corner [dict get $sessions func,$corner worst] [dict get $sessions shift,$corner worst]]
    }
    lappend lines ""
    lappend lines [format "%-40s %16s %16s" "hold cells each mode needs" func shift]
    lappend lines [format "%-40s %16s %16s" "" "alone series" "alone series"]
    foreach corner $corners {
        set line [format "%-40s" "$corner, with a path / needing the cell"]
        foreach mode $modes {
            set timed 0
            set count {alone 0 series 0}
            foreach cell $cells {
                set row [dict get $sessions $mode,$corner cells $cell]
                if {[dict get $row slack] eq "-"} continue
                incr timed
                foreach criterion {alone series} { if {[margin $row $criterion] < 0} { dict incr count $criterion } }
            }
            append line [format " %4d / %4d %4d" $timed [dict get $count alone] [dict get $count series]]
        }
        lappend lines $line
    }
    lappend lines ""
    lappend lines "Endpoints with the most hold cells, in series (cells, class, endpoint):"
    foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ends] 0 39] {
        lassign [split $key "\t"] class end
        lappend lines [format "  %4d  %-18s %s" $count $class $end]
    }
    lappend lines ""
    lappend lines "End pins by name, in series (cells, pin):"
    foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $pins] {
        lappend lines [format "  %4d  %s" $count $pin]
    }
    if {[llength $others]} {
        lappend lines ""
        lappend lines "Cells in class other:"
        foreach other $others { lappend lines "  $other" }
    }

    lappend lines ""
    lappend lines "Delay cells not named hold<digits> (mode group alone / in series, check, class, slack at the"
    lappend lines "deciding path in ns, path):"
    foreach cell $delay_cells {
        set alone [dict get $verdicts $cell alone]
        set series [dict get $verdicts $cell series]
        set master [dict get $all $cell master]
        if {![llength $series]} {
            lappend lines [format "  %-18s %-22s no hold path in any mode" $cell $master]
            continue
        }
        lassign $series group check class row
        lappend lines [format "  %-18s %-22s %-7s / %-7s %-7s %-18s %7.3f  %s -> %s" $cell $master [lindex $alone 0] $group \
            $check $class [dict get $row slack] [dict get $row start] [dict get $row end]]
    }
    if {[llength $unclassified]} {
        lappend lines ""
        lappend lines "FAIL: [llength $unclassified] hold cells have no hold path in any mode: [join [lrange $unclassified 0 19]]"
    }
    # No functional reset path may carry delay that only shift mode asks for
    if {[llength $shift_only]} {
        lappend lines ""
        lappend lines "FAIL: [llength $shift_only] delay cells on functional reset paths serve only shift mode's removal check: [join [lrange $shift_only 0 19]]"
    }
    set file [open $table_file w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
    if {[llength $unclassified] || [llength $shift_only]} { exit 1 }
}

if {[info exists ::env(MODE)]} {
    time_mode
} else {
    write_table
}
