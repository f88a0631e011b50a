# Sign-off settings that both parts share; the configuration of each part includes them.

[files]
synth = "build/dalry_eca/synth/synth.v"
def = "build/dalry_eca/eco.def"
gds = "build/dalry_eca/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# rx_rst_n also resets a reset_sync on clk_core, whose output the read side's sync_2ff samples, so that a pulse
# shorter than a core period still clears the FIFO's read side
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_catch.stage", "u_rx_reset_catch.release_n"]
modes = ["func"]
reason = "rx_rst_n caught on clk_core by the reset synchronizer u_rx_reset_catch, asserted at once and released after two core edges"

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

# Receive FIFO: only the Gray write pointer crosses, through three stages that the core side's rx_rst_n
# clear empties
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray"]
stages = 3
gated_by = ["u_rx_reset_core.q"]
reason = "Gray write pointer of the receive FIFO, synchronized on clk_core and cleared by rx_rst_n through u_rx_reset_core"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entries"]
to = ["u_rx_fifo.rd_data"]
reason = "an entry is read only once the synchronized write pointer shows it written"

# APB request and acknowledge: levels through sync_2ff, with the address, data and read result held
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_csr.ack"]
reason = "four-phase request and acknowledge levels between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_slave.req_write"]
reason = "held in clk_apb registers from the rise of the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata", "u_csr.ack_error"]
to = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "held in clk_core registers while the acknowledge level is up"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte offset of the APB address is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Release 1.1: the bench's workload power at least 20% below release 1.0's 47.72 mW (run 014), held since, and
# at 135 MHz too
[[goal]]
figure = "power_mw"
max = 38.2
