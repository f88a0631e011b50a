# Hand-off views of the final layout, one corner and one mode a session: with several corners loaded, a
# timing model takes the slow corner's clock-to-output at the fast one and hides hold at the chip.

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
switch $corner {
    slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    typical { set suffix typ_1p20V_25C; set sram_suffix typ_1p20V_25C }
    fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { error "views: unknown corner $corner" }
}
read_kit_lef
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach master $sram_masters { read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib }
read_db $::env(FINAL_ODB)
read_spef $views/$::env(DESIGN_NAME)_$suffix.spef
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env([string toupper $mode]_SDC)
source $platform/setRC.tcl

# The port budgets' reference registers are those of the slow corner. The functional SDC follows the part
# (VIEW_PART, 135 or 115 MHz, whose period the constraints read), and a session for the second part writes only
# that.
set part $::env(VIEW_PART)
if {$corner eq "slow"} {
    set name [expr {$mode eq "func" ? "$::env(DESIGN_NAME)_func_$part" : "$::env(DESIGN_NAME)_$mode"}]
    write_sdc $views/$name.sdc
}
if {$part ne $::env(LAYOUT_PART)} exit

# Shift's false paths into the scan flops' D pins end in -to, which the model writer leaves out, so a shift model
# timed the functional inputs into D pins that shift never samples (afe_data[0] held by 0.048 ns at the fast
# corner, where flat timing finds no path). The session disables those checks instead, which also drops the 40 ns
# bound that shift puts on them from the other trees.
if {$mode eq "shift"} {
    set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"]
}

# The model leaves the constraints' sg13g2_buf_4 drivers out of its arcs (it comes out the same without them),
# so the chip's own drivers add their delay at the top. A set_drive cannot replace a driving cell here. A shift
# model carries the mode in its file and library name, so that it is never read for functional timing.
set model [expr {$mode eq "func" ? "$::env(DESIGN_NAME)_$suffix" : "$::env(DESIGN_NAME)_${mode}_$suffix"}]
write_timing_model -library_name $model $views/$model.lib

if {$corner eq "slow" && $mode eq "func"} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$::env(DESIGN_NAME).v
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).box.lef
}
