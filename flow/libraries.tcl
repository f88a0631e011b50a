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

proc read_constraints {} {
    global platform
    read_sdc $::env(FUNC_SDC)
    source $platform/setRC.tcl
}

# Cells that no repair may add
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is left to the chip
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc um {value} { ord::microns_to_dbu $value }
