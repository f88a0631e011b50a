run,stage,lanes,wns_ns,tns_ns,worst_setup_slack_ns,worst_hold_slack_ns,overflow,drc,utilization_pct,area_um2,instances,note
001,place,32,0.000,0.000,0.353,-0.444,,,53.1,1190743,26265,first placement of the L floorplan; ideal clocks; hold left to the clock tree stage
002,place,48,0.000,0.000,0.353,-0.450,,,53.1,1241822,29344,"lane count set to 48, the nearest to 32,000 placed instances"
003,signoff,48,0.000,0.000,0.881,-0.436,0,0,54.3,1270157,32297,first routed layout and whole sign-off; hold missed in shift (-0.436 ns) and into one SRAM at the fast corner (-0.016 ns)
004,signoff,48,0.000,0.000,0.213,0.058,0,0,54.9,1285400,34107,hold repaired in both modes and again on global routes; every check passes but rtl (register pairing of line_valid; tool row in signoff/pending)
005,signoff,48,0.000,0.000,0.220,0.120,0,0,54.9,1284302,34189,"SIGNOFF PASS in both modes; notch row kept empty, clk_apb root split, tracker valid bits packed; RTL freeze"
006,signoff,48,0.000,0.000,0.920,0.112,0,0,54.8,1282573,34193,"half-cycle uncertainty only on D transfers, shift untimed on scan D pins: six AFE lanes matched within 11 ps; shift-only hold cells 50-99 to 0; electrical failed (SRAM read enable slew 0.765 ns)"
007,route,48,0.000,0.000,0.193,0.090,0,,54.8,1281960,34018,leaf clusters up to 100 um and a 0.12 ns slew aim: clk_core tree 975 to 776 buffers and clock power 6.91 to 5.99 mW; slack from the slack check of a partial sign-off (slack and electrical and clocks and power)
008,route,48,0.000,0.000,0.176,0.095,0,0,54.9,1285306,34318,notch Metal2 obstruction stepped 0.21 um back from the AFE pins; router count 16 to 0; sign-off drc lvs antenna slack electrical pass (others not run)
009,eco,48,0.000,0.000,0.220,0.120,,0,54.9,1284302,34189,ECO stage on the layout of run 005: no violation in any scene and nothing changed; on a copy with five hold cells removed and one path downsized it repaired 1 setup and 5 hold violations and routed clean
010,signoff,48,0.000,0.000,0.899,0.078,0,0,54.7,1280697,34037,"ECO stage, per-corner views and notch fix merged; electrical failed on SRAM read enables behind scan_en, which the router's timer skips as constant; ECO with case analysis lifted repaired them"
011,eco,48,0.000,0.000,0.899,0.102,0,0,54.8,1281107,33979,"core inset by one row and one site inside the L: rails, straps and supply pins inside the outline (255 DEF shapes outside before); sign-off placement macros grid routing ir drc lvs slack pass, electrical fails on bank 1 read-enable slew as before the fix"
012,signoff,48,0.000,0.000,0.901,0.082,0,0,54.8,1282045,34164,"electrical repair with the case analysis of test_mode and scan_en lifted; every check passes but record; ECO finds nothing to change"
013,signoff,48,0.000,0.000,0.888,0.119,0,0,54.6,1278640,33776,"SIGNOFF PASS in both modes with all closure work; own checks pass; figures recorded"
014,signoff,48,0.000,0.000,0.888,0.119,0,0,54.6,1278640,33776,"release 1.0: make signoff with --release from a clean clone at 3d55060; SIGNOFF PASS (30 checks, record included) and every own check; layout identical to run 013"
015,gds,48,0.000,0.000,0.927,0.084,0,0,,1283237,,"reads only where a bank's word changes; history registers behind gates; power 47.72 to 31.20 mW (signoff --only power); other checks not run on this layout"
016,signoff,48,0.000,0.000,1.018,0.087,0,0,54.6,,,"clock gating throughout; power 18.65 mW; rtl failed on the FIFO entries' eight write clocks, whose gates also moved the rx_fclk capture clock 0.4 ns and spread the AFE lanes by 118 ps"
017,signoff,48,0.000,0.000,0.845,0.107,0,0,54.6,1277518,32900,"SIGNOFF PASS with power work; power 18.45 mW; FIFO entries ungated; fixed clk_core root buffer; ec_ref registers at their pins; AFE lanes matched within 5 ps"
018,signoff,48,0.000,0.000,0.845,0.107,0,0,54.6,1277518,32900,"release run at c4bd0b5: SIGNOFF PASS (30, lock and record included), layout identical to 017; own view comparison failed on rx_fclk earliest insertion (-26 ps), which counted different sinks on its two sides"
019,signoff,48,0.000,0.000,0.845,0.107,0,0,54.6,1277518,32900,"release 1.1: make signoff with --release from a clean clone at 0950f37; SIGNOFF PASS (30 checks, lock, record and power goal included) and every own check; power 18.45 mW; layout identical to 017 and 018"
020,signoff,48,0.000,0.000,0.845,0.107,0,0,54.6,1277959,32921,"release 1.2 by functional ECO on the 1.1 layout: 22 cells added, 1 removed, 0 moved, 46 nets rerouted; SIGNOFF FAIL on frozen only (swept buffer and the two catch registers, then listed with their reason); power 21.21 mW counted at the SRAMs' real write rate; every own check passed"
021,signoff,48,,,,,,,,,32921,"release attempt at dfeedba, stopped by hand during sign-off once the crossing configuration gained an entry of its own for the rx_rst_n catch; its base layout matched run 019's hash and its ECO layout run 020's (final.def SHA-256 5d79cf5ab76a...); superseded by 022"
022,signoff,48,0.000,0.000,0.845,0.107,0,0,54.6,1277959,32921,"release 1.2: make signoff with --release from a clean clone at 57a660e; base rebuilt with run 019 hash, ECO layout identical to 020; SIGNOFF PASS (31 checks, lock, record, frozen and goals included) and every own check; power 21.21 mW at the SRAMs real write rate"
023,signoff,48,0.000,0.000,0.879,0.116,0,0,55.3,1292930,33840,"release 1.3 flow at 6278f62: layout from synthesis on rtl/ with 30 spare groups (480 spares), capture registers on one rx_fclk leaf, reset ports timed in shift against every tree; SIGNOFF PASS (29 checks), figures recorded; power 22.28 mW; every own check passed but check-abstract, which failed on pin antenna figures only and now leaves them out"
024,signoff,48,0.000,0.000,0.879,0.116,0,0,55.3,1292930,33840,"release 1.3: make signoff with --release from a clean clone at 295ceaf; layout identical to 023 (eco.def SHA-256 69efbc4f2a9b...), now the ECO base; SIGNOFF PASS (30 checks, lock, record and goals included) and every own check; power 22.28 mW; 480 spare cells in 30 groups, reach 237.8 um"
025,signoff,48,0.000,0.000,0.879,0.116,0,0,55.3,1292930,33840,"release 1.4 metal-only ECO at ac9339c: 1.3 layout rebuilt to run 024 hash, 13 spares wired in by eco/restart_map.tcl, 42 nets routed again; SIGNOFF PASS (30 checks), figures recorded; every own check passed but final-equivalence, inconclusive with two points undecided after 30 minutes"
026,signoff,48,0.000,0.000,0.879,0.116,0,0,55.3,1292930,33840,"release 1.4: make signoff with --release from a clean clone at ee9616c; base rebuilt with run 024 hash; map with the events gate term, 15 spares, 47 nets routed again, masks Via1 to Metal5 but Metal1; SIGNOFF PASS (31 checks, lock, record, frozen and goals included)"
027,eco,48,0.000,0.000,0.242,0.102,0,0,55.1,1290449,33736,"first layout at 7.407 ns on the 1.4 function: the clock tree step stopped on inverting rx_fclk leaves, then moved the falling-edge capture registers onto the rising leaf (fanout 12 on clkbuf_capture_rise); with the timer's edge the flow met 7.407 ns with no violation; sign-off timing of the faulty layout +0.233 ns"
028,signoff,48,0.000,0.000,0.237,0.087,0,0,55.1,1290449,33736,"first whole sign-off of both parts on one layout at 112ec04: SIGNOFF PASS at 135 MHz and at 115 MHz and every own check; hold 16 ps worse at 115 MHz (duty-cycle term on the half-cycle pins' hold uncertainty, review case T1), so the constraints changed and the figures were not recorded; power 25.29 mW at 135 MHz, 21.53 mW at 115 MHz"
029,signoff,48,0.000,0.000,0.243,0.110,0,0,55.2,1290538,33759,"sign-off of both parts at c4d7469 with the duty-cycle term on setup alone: SIGNOFF PASS at 135 and 115 MHz, hold equal for both parts, every own check passed, figures recorded; AFE lanes found 10 ps apart at the slow corner, so placement then fixed the lanes' input buffers"
030,signoff,48,,,,,,,,,33759,"release attempt at e548796, stopped by hand in the clock tree stage once the AFE lanes' spread had been read from run 029; superseded"
031,signoff,48,0.000,0.000,0.190,0.098,0,0,55.3,,,"release attempt at b6829f8 with the lanes' input buffers fixed above their pins: 135 MHz sign-off passed all but the record (power 25.93 mW against 25.30 recorded, over 2%); stopped"
032,signoff,48,0.000,0.000,0.190,0.098,0,0,55.3,1293235,33698,"sign-off commands alone at d6ccf45 on run 031's layout, --record for both parts: SIGNOFF PASS at 135 and 115 MHz, figures recorded; own checks run by hand, all passed; AFE lanes within 1 ps"
033,signoff,48,,,,,,,,,33698,"release attempt at b6991c9, stopped by hand during sign-off once check-views was seen to fail on this layout (flat rx_fclk latest insertion taken on the falling-edge captures' non-acting edge, 30 ps against 25); superseded by 034"
034,signoff,48,0.000,0.000,0.190,0.098,0,0,55.3,1293235,33698,"release 2.0: make signoff with --release from a clean clone at edaf0e4; layout identical to 032 (eco.def SHA-256 465776a69259...); SIGNOFF PASS for the 135 MHz part and for the 115 MHz part (30 checks each, lock, record and goals included); power 25.93 / 22.07 mW"
035,signoff,48,0.000,0.000,0.235,0.083,0,0,55.2,1290587,33427,"first layout on the narrow floorplan (FLOORPLAN=narrow, box 1599.36 x 1950.48 um); 135 MHz sign-off failed electrical only: slew 2.78 ns on a reset net that crossed the wall of macros (repairs blind to the library's default limit with two corners loaded); spare groups of banks 6 and 7 found no room, 111 cells beyond 250 um; corridor 79.79 um; stopped in the 115 MHz sign-off"
036,eco,48,0.000,0.000,0.521,0.097,0,0,,,,"flow figures: corridor 80.27 um with a 20% placement blockage, read gates moved onto their macros' leaves after the trees: read clock offsets 0.33 to 0.43 ns and clk_core skew 0.754 ns (flow extraction), over the limits; spares still short"
037,eco,48,0.000,0.000,0.520,0.097,0,0,,1295657,,"flow figures: spare groups by the channel their pins face, gap step routed round the macros, slew limit stated for the design; every logic cell within 237.4 um of a group (32 groups); skew still 0.754 ns with the gate move"
038,eco,48,0.000,0.000,0.285,0.096,0,0,,1293926,,"flow figures: a delay buffer ahead of a read gate where the read path has under 0.15 ns (bank 2, 0.139 to 0.240 ns); the buffer's net took the gate's bracketed name and the SPEF could not be read back; superseded"
039,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293926,33653,"run 038 with the buffers named clkbuf_read_delay_N; skew 0.519 ns, read clock offsets 0.145 to 0.274 ns (flow); 135 MHz sign-off passed all but the record (excepted endpoints 20758 against 2.0's 20756); stopped for the record run 040 on the same layout (eco.def 143cc72ec817...)"
040,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293926,33653,"record run on the release scripts (wide floorplan taken out), same layout as 039 (eco.def 143cc72ec817...): SIGNOFF PASS at 135 and 115 MHz with --record; own checks passed but check-abstract (no 3.0 hash yet) and check-views (trial top port placed across the right arm, stopped); both pass after their fixes; power 25.66 / 21.84 mW"
041,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293926,33653,"release 3.0: make signoff with --release from a clean clone at 3f518e8; layout identical to 039 and 040 (eco.def 143cc72ec817...); SIGNOFF PASS for the 135 MHz part and for the 115 MHz part (30 checks each, lock, record and goals included); every own check passed; power 25.66 / 21.84 mW"
042,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293941,33654,"release 3.1 layout: the clock input stage adds one sg13g2_buf_4 over the rx_fclk pin on 3.0's routed database (nothing moved, two nets routed again), the ECO stage changes nothing (eco.def 32f9eb9afb5e...); SIGNOFF PASS at 135 and 115 MHz; own checks passed, the driver-range check included; power 25.69 / 21.87 mW"
043,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293941,33654,record of 3.1's figures on run 042's layout (eco.def 32f9eb9afb5e...): SIGNOFF PASS at 135 and 115 MHz with --record; view checks with the shift models and the pin capacitance check passed after the comparison counted falling-edge budgets from their own edge; power 25.69 / 21.87 mW
044,signoff,48,0.000,0.000,0.282,0.072,0,0,55.3,1293941,33654,"release 3.1: make signoff with --release from a clean clone at aaa3874; layout identical to 042 and 043 (eco.def 32f9eb9afb5e...); SIGNOFF PASS for the 135 MHz part and for the 115 MHz part (30 checks each, lock, record and goals included); every own check passed; power 25.69 / 21.87 mW"
045,fill,48,0.000,0.000,0.279,0.071,0,20,55.3,1293941,33654,"release 3.2 fill on 3.1's routed layout (eco.def 32f9eb9afb5e...), third of three fills: the kit's main and extra rules clean, every global density rule met but TopMetal2's (0%, the chip's); 20 density markers, all TM2.c and windows reaching into the AFE's notch, listed in signoff/pending; LVS clean; slacks with the fill as grounded metal and its clock/data mixes"
046,signoff,48,0.000,0.000,0.279,0.071,0,20,55.3,1293941,33654,"release 3.2: make signoff with --release from a clean clone at 7e4cb6a; eco.def 3.1's (32f9eb9afb5e...), fill as run 045's (fill.tsv 4ed2eed9b146...); SIGNOFF PASS for the 135 MHz part and for the 115 MHz part on the filled GDS (30 checks each); the rules' run SIGNOFF PARTIAL with only signoff/pending's 20 density markers open; every own check passed; slacks with the fill and its mixes; power 26.20 / 22.30 mW with the fill"
047,eco,48,0.000,0.000,0.206,,0,,55.3,,,"new RTL (drift loop rounding, QUAL 128) laid out from synthesis with 3.2's scripts: bench before the fix 2 of 12 runs pass, after 14 of 14; AFE lanes spread 7 to 8 ps (limit 5), capture registers of three lanes up to 32 um from their buffers; skew 0.569 ns"
048,eco,48,0.000,0.000,,,0,,55.3,,,"capture registers fixed above their buffers: the clock input stage first stopped (site over rx_fclk taken), then a read register lay 44.0 um from its pin (limit 40); skew 0.421 ns, lanes within 5 ps"
049,signoff,48,0.000,0.000,0.279,0.076,0,0,55.3,1294530,33859,"read registers fixed at their pins (farthest 25.3 um), eco.def 2bd2d92f20d0...: figures recorded with --record for both parts; 135 MHz part's bench, gate-level, coverage and mutants open on the locked test defaults (reference two phases above the echo, the loop's dead band), 115 MHz part passes them; own checks passed"
050,signoff,48,0.000,0.000,0.279,0.076,0,20,55.3,1294530,33859,"release 3.3: make signoff with --release from a clean clone at a10c6ed; layout identical to 049 (eco.def 2bd2d92f20d0..., fill list fdea8e96be26...); SIGNOFF PASS for the 115 MHz part (30 checks); the 135 MHz part SIGNOFF FAIL on the locked test defaults alone (bench, gate-level, coverage, mutants; 26 checks passed); the rules' run SIGNOFF PARTIAL with only signoff/pending's 20 density markers open; every own check passed; power 25.38 / 21.60 mW, 25.88 / 22.02 mW with the fill"
051,signoff,48,0.000,0.000,0.202,0.085,0,,55.4,1296582,,"new RTL (the integrator's 16 fraction bits) laid out from synthesis with 3.3's scripts: bench before the change 4 of 12 runs pass at 8.695 ns, after 12 of 12 at both periods; own checks passed (skew 0.383 ns, lanes within 4 ps); sign-off of the 135 MHz part failed electrical on a tie cell's buffer tree that the flow's timer cannot see (9 RESET_B pins at up to 2.558 ns against 2.507)"
052,signoff,48,0.000,0.000,0.248,0.075,0,,55.5,1297794,34189,"every constant pin on a tie cell of its own before timing-driven placement (9f05ab8), eco.def d943426d8da3..., fill list 1696b47b5e6d...: figures recorded with --record for both parts, every recorded check passed (electrical 19 of 19), gate-level, coverage and mutants of the 135 MHz part passed; own checks passed (skew 0.527 ns, read offsets up to +0.242 ns, lanes within 4 ps); power 26.00 / 22.13 mW"
053,signoff,48,0.000,0.000,0.248,0.075,0,21,55.5,1297794,34189,"release 3.4: make signoff with --release from a clean clone at 8d15775; layout identical to 052 (eco.def d943426d8da3..., fill list 1696b47b5e6d...); SIGNOFF PASS for the 135 MHz part and for the 115 MHz part (30 checks each); the rules' run SIGNOFF PARTIAL with only signoff/pending's 21 density markers open; every own check passed; power 26.00 / 22.13 mW, 26.52 / 22.57 mW with the fill"
054,signoff,48,0.000,0.000,0.248,0.075,0,21,55.5,1297794,34189,"release 3.5: make signoff with --release from a clean clone at dc8c5e3; the functional constraints give the six half-cycle rx_fclk capture pins 50 ps of hold uncertainty beside their setup figure; layout identical to 053 (eco.def d943426d8da3..., fill list 1696b47b5e6d...) and every stage held to release 3.4 by make compare-releases; SIGNOFF PASS for the 135 MHz part and for the 115 MHz part (30 checks each) with 053's figures; the rules' run SIGNOFF PARTIAL with only signoff/pending's 21 density markers open; every own check passed"
