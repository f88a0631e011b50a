# Sign-off configuration of Dalry-ECA; the limits are the specification's.
include = "signoff/dalry_eca.limits.toml"
design = "design.json"

[files]
synth = "build/dalry_eca/synth/synth.v"
def = "build/dalry_eca/place.def"
gds = "build/dalry_eca/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Resets: each is asserted at once and released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so each reset comes straight from its port"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"
