# Release 1.4 on spare cells: EVENTS.RESTART and ID 0xECA1_0002. Names are those of the 1.3 layout.
# Doubles (inverters, NAND2, flops) are taken at most one from a group, and single kinds only from groups whose
# logic has another group with that kind in reach (fifo, portin), so that every cell keeps every kind within the
# plan's 250 um. That costs longer wires on the register reads, which have several ns of slack.

# Restart flag of the FIFO's read side
# restart <= slip's next value while the read side waits; the mux's A1 stays on its tie, so it loads 0 while the
# read side runs.
set restart_mux [use_spare spare_fifo_mux2_0]
connect $restart_mux A0 [net_of {u_rx_fifo.slip$_DFF_PP0_} D]
connect $restart_mux S [net_of {u_rx_fifo.running$_DFFE_PP0P_} Q]
drive $restart_mux X eco_restart_d

set restart [use_spare spare_grid12_flop_0]
connect $restart D eco_restart_d
connect $restart RESET_B [reset_leaf $restart [net_of {u_rx_fifo.slip$_DFF_PP0_} RESET_B]]
drive $restart Q eco_restart
stitch $restart
covers added {u_rx_fifo.restart$_DFF_PP0_} $restart on [net_of $restart CLK]

set restart_inverter [use_spare spare_grid12_inv_0]
connect $restart_inverter A eco_restart
drive $restart_inverter Y eco_restart_n

# EVENTS.RESTART
# events[6] sits on its flop's free-running leaf, with a next value that holds whenever the events gate is shut:
# the gate opens for every write to EVENTS and, with the term below, for every restart.
set clear_term [use_spare spare_portin_o21ai_0]
connect $clear_term A1 [net_of _21030_ Y]
connect $clear_term A2 [net_of _24404_ Y]
drive $clear_term Y eco_events_6_kept_n

set event_term [use_spare spare_grid13_nand2_0]
connect $event_term A eco_events_6_kept_n
connect $event_term B eco_restart_n
drive $event_term Y eco_events_6_d

set event_bit [use_spare spare_grid15_flop_0]
connect $event_bit D eco_events_6_d
connect $event_bit RESET_B [reset_leaf $event_bit [net_of {u_csr.events[3]$_DFF_PP0_} RESET_B]]
drive $event_bit Q eco_events_6
connect $clear_term B1 eco_events_6
stitch $event_bit
covers added {u_csr.events[6]$_DFF_PP0_} $event_bit on [net_of $event_bit CLK]

# The events gate opens for a restart too, as the RTL has it: its enable, NAND2 of the old enable inverted and
# restart inverted
set gate_open_n [use_spare spare_grid13_inv_0]
connect $gate_open_n A [net_of {u_csr.u_events_gate.gate_cell} GATE]
drive $gate_open_n Y eco_events_open_n

set gate_term [use_spare spare_portin_nand2_0]
connect $gate_term A eco_events_open_n
connect $gate_term B eco_restart_n
drive $gate_term Y eco_events_open
connect {u_csr.u_events_gate.gate_cell} GATE eco_events_open
covers pin {u_csr.u_events_gate.gate_cell GATE} $gate_term

# Read of EVENTS bit 6
# ack_rdata[6] takes its old value, or events[6] where EVENTS is read (fanout9453) and the access is a mapped
# read (rebuffer2618).
set read_select [use_spare spare_apb_nand2_0]
connect $read_select A eco_events_6
connect $read_select B [net_of fanout9453 X]
drive $read_select Y eco_read_events_6_n

set read_inverter [use_spare spare_apb_inv_0]
connect $read_inverter A eco_read_events_6_n
drive $read_inverter Y eco_read_events_6

set read_term [use_spare spare_gap01_nand2_0]
connect $read_term A eco_read_events_6
connect $read_term B [net_of rebuffer2618 Y]
drive $read_term Y eco_rdata_6_term_n

set read_bit [use_spare spare_grid15_nand2_0]
connect $read_bit A [net_of _23591_ Y]
connect $read_bit B eco_rdata_6_term_n
drive $read_bit Y eco_rdata_6_d
connect {u_csr.ack_rdata[6]$_DFF_P_} D eco_rdata_6_d
covers data {u_csr.ack_rdata[6]$_DFF_P_} $read_bit

# ID 0xECA1_0001 to 0xECA1_0002
# _23479_ decodes address 0. Bit 0 loses that term, which a constant from a freed tie replaces, and bit 1 gains
# it, as a NAND2 of the two inverted terms, ahead of the and with the mapped-read term.
connect _23480_ B1 [tie_of $event_term]
covers data {u_csr.ack_rdata[0]$_DFF_P_} _23480_ B1 low

set address_term_n [use_spare spare_gap01_inv_0]
connect $address_term_n A [net_of _23527_ A]
drive $address_term_n Y eco_rdata_1_others_n

set id_select_n [use_spare spare_grid15_inv_0]
connect $id_select_n A [net_of _23479_ Y]
drive $id_select_n Y eco_read_id_n

set id_bit [use_spare spare_gap02_nand2_0]
connect $id_bit A eco_rdata_1_others_n
connect $id_bit B eco_read_id_n
drive $id_bit Y eco_rdata_1_term
connect _23527_ A eco_rdata_1_term
covers data {u_csr.ack_rdata[1]$_DFF_P_} $id_bit
