# An ECO layout against its base: cells added, removed and moved, nets whose wiring changed, and the outline,
# pins, macros, power grid and clock-tree cells, which must stay as they were.
# BASE_DEF=... ECO_DEF=... REPORT=... [ALLOWED_MOVES=file] openroad -exit -no_init scripts/compare_layouts.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef]

proc load_layout {def} {
    global lefs
    if {![file readable $def]} { error "compare_layouts: cannot read $def" }
    set db [odb::dbDatabase_create]
    foreach lef $lefs { odb::read_lef $db $lef }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "compare_layouts: no design in $def" }
    return [$chip getBlock]
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Everything that is compared, from one layout
proc summary {block} {
    set cells {}
    set fill {}
    set macros {}
    set clock_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set place [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[string match sg13g2_fill* [$master getName]]} {
            dict set fill [$inst getName] $place
            continue
        }
        dict set cells [$inst getName] $place
        if {[$master isBlock]} { dict set macros [$inst getName] $place }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set clock_cells [$inst getName] $place
            }
        }
    }
    set wires {}
    set grid {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            set shapes {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    set layer [expr {[$shape getTechLayer] eq "NULL" ? "via" : [[$shape getTechLayer] getName]}]
                    lappend shapes [list $layer {*}[box_of $shape] [$shape getWireShapeType]]
                }
            }
            dict set grid [$net getName] [lsort $shapes]
            continue
        }
        set wire [$net getWire]
        set code {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend code [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set wires [$net getName] $code
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box] [$bpin getPlacementStatus]]
            }
        }
        dict set pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [$point getX] [$point getY]]
    }
    lappend outline [box_of [$block getDieArea]] [box_of [$block getCoreArea]]
    lappend outline [lsort [lmap row [$block getRows] { list [$row getName] {*}[$row getOrigin] [$row getSiteCount] [$row getOrient] }]]
    return [dict create cells $cells fill $fill macros $macros clock_cells $clock_cells wires $wires grid $grid \
        pins $pins outline $outline]
}

set failures 0
set lines {}
proc say {line} {
    global lines
    lappend lines $line
    puts $line
}
proc fail {line} {
    global failures
    incr failures
    say "FAIL $line"
}

# Keys by the way they differ: {only_in_first only_in_second changed}
proc differ {first second} {
    set only_first {}
    set only_second {}
    set changed {}
    dict for {key value} $first {
        if {![dict exists $second $key]} {
            lappend only_first $key
        } elseif {[dict get $second $key] ne $value} {
            lappend changed $key
        }
    }
    dict for {key value} $second {
        if {![dict exists $first $key]} { lappend only_second $key }
    }
    list [lsort $only_first] [lsort $only_second] [lsort $changed]
}

# Moves that the ECO may make, one a line: instance, then the reason
set allowed {}
if {[info exists ::env(ALLOWED_MOVES)] && $::env(ALLOWED_MOVES) ne ""} {
    set listing [open $::env(ALLOWED_MOVES)]
    foreach line [split [read $listing] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set reason [string trim [join [lrange $line 1 end]]]
        if {$reason eq ""} { error "compare_layouts: move of [lindex $line 0] listed without a reason" }
        dict set allowed [lindex $line 0] $reason
    }
    close $listing
}

set base [summary [load_layout $::env(BASE_DEF)]]
set eco [summary [load_layout $::env(ECO_DEF)]]
say "compare_layouts: $::env(ECO_DEF) against $::env(BASE_DEF)"

# Cells
lassign [differ [dict get $base cells] [dict get $eco cells]] removed added changed
say "Cells added: [llength $added]; removed: [llength $removed]; moved, turned or resized: [llength $changed]"
foreach name $added { say "  added $name [lindex [dict get $eco cells $name] 0]" }
foreach name $removed { say "  removed $name [lindex [dict get $base cells $name] 0]" }
foreach name $changed {
    set detail "[dict get $base cells $name] -> [dict get $eco cells $name]"
    if {[dict exists $allowed $name]} {
        say "  moved $name $detail, listed: [dict get $allowed $name]"
    } else {
        fail "moved $name $detail, not listed"
    }
}
# Fill is named by row and site, so a name kept at the same place with another width was refilled, not moved
lassign [differ [dict get $base fill] [dict get $eco fill]] removed added changed
set refilled 0
foreach name $changed {
    if {[lrange [dict get $base fill $name] 1 end] eq [lrange [dict get $eco fill $name] 1 end]} {
        incr refilled
    } else {
        fail "fill cell $name moved"
    }
}
say "Fill cells added: [llength $added]; removed: [llength $removed]; refilled at another width: $refilled"

# Wiring
lassign [differ [dict get $base wires] [dict get $eco wires]] removed added changed
say "Nets with changed wiring: [llength $changed]; new nets: [llength $added]; nets gone: [llength $removed]"
foreach name $changed { say "  rewired $name" }
foreach name $added { say "  new net $name" }
foreach name $removed { say "  net gone $name" }

# What must not change
foreach {key label} {outline outline pins pins macros macros grid "power grid" clock_cells "clock-tree cells"} {
    lassign [differ [dict get $base $key] [dict get $eco $key]] removed added changed
    if {$key eq "outline"} {
        if {[dict get $base outline] ne [dict get $eco outline]} { fail "outline changed" } else { say "outline unchanged" }
        continue
    }
    if {[llength $removed] + [llength $added] + [llength $changed] == 0} {
        say "$label unchanged ([dict size [dict get $base $key]])"
        continue
    }
    foreach name $removed { fail "$label: $name gone" }
    foreach name $added { fail "$label: $name added" }
    foreach name $changed { fail "$label: $name changed" }
}

if {$failures} {
    say "compare_layouts: FAIL, $failures differences that the ECO may not make"
} else {
    say "compare_layouts: PASS"
}
set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
exit [expr {$failures ? 1 : 0}]
