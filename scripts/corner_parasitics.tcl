# One SPEF per corner from the final layout, with the kit's OpenRCX rules as sign-off extracts them, and with the
# fill of FILL_SHAPES counted as grounded metal where it is given.
# ROUTED_DEF=... SPEF_DIR=... DESIGN_NAME=... [FILL_SHAPES=fill.tsv] openroad -exit -no_init scripts/corner_parasitics.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set spef_dir $::env(SPEF_DIR)
set design $::env(DESIGN_NAME)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_def $::env(ROUTED_DEF)

# Fill as grounded metal
# The extractor reads no fill, from the GDS or the database, but it does read the ground net's own shapes as
# grounded neighbours. Each fill box of a routing layer is therefore added to VSS as a shape of its own, which is
# the larger load that floating fill can put on a wire. Activ and GatPoly fill lie under no signal wire's rules
# and are left out.
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
    set block [ord::get_db_block]
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} { error "corner_parasitics: no net VSS for the fill" }
    set fill_wire [odb::dbSWire_create $ground ROUTED]
    set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $::env(FILL_SHAPES)]
    set count [dict create]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name x0 y0 x1 y1
        if {$name in {Activ GatPoly}} continue
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "corner_parasitics: fill on unknown layer $name" }
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $per_micron)}] }
        odb::dbSBox_create $fill_wire $layer {*}$box NONE
        dict incr count $name
    }
    close $file
    if {[dict size $count] == 0} { error "corner_parasitics: no fill in $::env(FILL_SHAPES)" }
    dict for {name shapes} $count { puts [format "corner_parasitics: %-9s %8d fill shapes as grounded metal" $name $shapes] }
}

# Via resistance per cut
# The rules carry none, so every via is priced from its cut layer's resistance in the technology LEF. A cut
# layer without one would make every via free, so it stops the run.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {[$layer getResistance] <= 0.0} { error "corner_parasitics: cut layer [$layer getName] has no resistance" }
    puts [format "corner_parasitics: %-8s %5.1f ohm a cut" [$layer getName] [$layer getResistance]]
}

# The kit has one set of rules, for typical wires. The slow and fast corners take its capacitance, ground and
# coupling alike, 12% up and down and keep its resistance, as sign-off does.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_dir/${design}_typ_1p20V_25C.spef

adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/${design}_slow_1p08V_125C.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $spef_dir/${design}_fast_1p32V_m40C.spef
puts "corner_parasitics: typical, slow and fast written to $spef_dir"
