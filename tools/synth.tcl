# gatesyn script for dalry_eca: slow corner, registers kept by name, instantiated clock gates kept.
# Cell views are the flow platform's, as in layout and sign-off.
# Words: TOP LANES OUT_DIR THREADS SDC RTL_FILES...

lassign $argv top lanes out threads sdc
set sources [lrange $argv 5 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $pdk/sg13g2_sram
set macros {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set_thread_count $threads

# Libraries, cells first because the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef -library $sram/lef/$macro.lef }

# Scan flops and lockup latches are put in by the layout's scan step; delay cells by hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn*}

# Registers keep their names and polarity so that the sign-off RTL check and eqcheck pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5
