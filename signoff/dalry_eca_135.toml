# Sign-off configuration of Dalry-ECA, 135 MHz part, on the same layout as the 115 MHz part; the limits are the
# specification's. The design file is design.json with the part's clocks and the bench run at its period, and
# make writes it (make design-135).
include = ["signoff/dalry_eca_135.limits.toml", "signoff/dalry_eca.power.toml", "signoff/dalry_eca.common.toml"]
design = "build/dalry_eca/design_135.json"

# The functional constraints read the clk_core and rx_fclk period of the part
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
