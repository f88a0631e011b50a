# What a change to a routed database did: cells, nets, wires and the router's markers, before and after.

# Cells by name with master, place and orientation, fill apart; signal nets by their pins and wire code
proc cell_snapshot {} {
    global block
    set cells {}
    set fill {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill* $master]} {
            dict set fill [list $master [$inst getLocation]] 1
        } else {
            dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
        }
    }
    return [list $cells $fill]
}
proc net_snapshot {} {
    global block
    set nets {}
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set code {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend code [$wire getOpcode $index] [$wire getData $index]
        }
        dict set wires [$net getName] $code
    }
    return [list $nets $wires]
}

# Keys of one dict that the other lacks
proc missing {from in} {
    lmap key [dict keys $from] { if {[dict exists $in $key]} continue; set key }
}

# Router markers of a detailed routing report, by kind, nets and place
proc router_markers {file} {
    set markers {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set marker $line
        } elseif {[string match "srcs:*" $line]} {
            lappend marker $line
        } elseif {[string match "bbox =*" $line]} {
            dict incr markers [lappend marker $line]
        }
    }
    close $report
    return $markers
}

# Cells added, removed, resized and moved between two cell snapshots, as a dict of name lists
proc cell_changes {before after} {
    set changes [dict create added [missing $after $before] removed [missing $before $after] resized {} moved {}]
    dict for {name cell} $after {
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            dict lappend changes resized $name
        } elseif {$old ne $cell} {
            dict lappend changes moved $name
        }
    }
    return $changes
}

# Nets whose pins changed, or that reach a changed cell, lose their wires so that the router routes them again;
# the others keep theirs. Returns the nets.
proc unwire_touched {nets_before changes} {
    global block
    set touched_cells {}
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        dict set touched_cells $name 1
    }
    set rerouted {}
    dict for {name pins} [lindex [net_snapshot] 0] {
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {$touched} break
            set touched [dict exists $touched_cells [lindex $pin 0]]
        }
        if {!$touched} continue
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $rerouted
}

# Nets whose wires the router changed though they were not routed again
proc moved_aside {wires_before rerouted} {
    set listed {}
    foreach name $rerouted { dict set listed $name 1 }
    set unlisted {}
    dict for {name wire} [lindex [net_snapshot] 1] {
        if {[dict exists $listed $name]} continue
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} { lappend unlisted $name }
    }
    return $unlisted
}
