# Wires of a placed or clock-tree layout estimated from placement and written as SPEF, so that the checks that
# read extracted parasitics (clock tree, AFE margins) can judge a layout before routing.
# PLACED_DEF=build/dalry_eca/cts.def SPEF=cts.spef openroad -exit -no_init scripts/estimated_spef.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(PLACED_DEF)

# The flow's wire values: the platform's, with the kit's via resistance
source $platform/setRC.tcl
foreach {layer kilohms} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
    set_layer_rc -via $layer -resistance $kilohms
}
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} { error "estimated_spef: no SPEF written to $::env(SPEF)" }
puts "estimated_spef: [file tail $::env(PLACED_DEF)] to $::env(SPEF)"
