# Kit views shared by every stage: slow corner, standard cells and the two SRAMs.
# The cells' technology LEF, LEF and Liberty are the flow platform's, which sign-off reads too; the SRAMs' are the PDK's.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set_thread_count $::env(THREADS)

proc read_kit_lef {} {
    global kit sram_masters
    global platform
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
}

proc read_kit_liberty {} {
    global kit sram_masters
    global platform
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $sram_masters { read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
}

# Slow and fast corners together, from the clock tree on, so that repair sees setup and hold at once. The
# functional mode is named, so that scan shift can be timed beside it.
proc read_kit_corners {} {
    global kit sram_masters platform
    define_corners slow fast
    set_mode func
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $sram_masters {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    }
}

# The platform's wire estimates set the cut layers to a tenth of the kit's via resistance, and extraction takes
# its via resistance from the same place, so both are set back to the kit's values, which sign-off uses.
proc read_constraints {} {
    global platform
    read_sdc $::env(FUNC_SDC)
    # With two corners loaded the timer holds input pins to no default slew limit of the library, so no repair
    # saw a reset net of run 035 that sign-off found at 2.78 ns against the library's 2.507 ns. The walls of
    # macros lengthen such nets, so the limit is stated for the whole design.
    set_max_transition 2.5 [current_design]
    source $platform/setRC.tcl
    foreach {layer kilohms} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
        set_layer_rc -via $layer -resistance $kilohms
    }
}

# Scan shift in scenes of its own, for hold repair: in shift the three trees are timed together, and the
# paths between them see the full difference of their insertion delays. The scenes exist before the
# constraints are read, so that port budgets find their trees' mean arrival.
proc read_shift_mode {} {
    global sram_masters
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat sg13g2_stdcell_slow_1p08V_125C [lmap master $sram_masters { string cat $master _slow_1p08V_125C }]]
    define_scene shift_fast -mode shift -liberty [concat sg13g2_stdcell_fast_1p32V_m40C [lmap master $sram_masters { string cat $master _fast_1p32V_m55C }]]
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}

# Cells that no repair may add; the delay cells stay free for hold repair
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is left to the chip
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc um {value} { ord::microns_to_dbu $value }

# Static test controls
# test_mode and scan_en hold one value in each mode, so the timer skips every net that follows them alone, yet
# those nets keep their slew and capacitance limits (the SRAM enables behind scan_en). Electrical checks and
# repair run with the functional mode's case analysis lifted.
proc lift_static_controls {} {
    set_mode func
    unset_case_analysis [get_ports {test_mode scan_en}]
}
proc restore_static_controls {} {
    set_mode func
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
