# Sign-off configuration of Dalry-ECA, 115 MHz part; the limits are the specification's.
include = ["signoff/dalry_eca.limits.toml", "signoff/dalry_eca.power.toml", "signoff/dalry_eca.common.toml"]
design = "design.json"

# The functional constraints read the clk_core and rx_fclk period of the part
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
