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
