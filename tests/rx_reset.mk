# rx_rst_n pulse test on the whole block, included by the top Makefile

RX_RESET_BUILD = build/rx_reset
RX_RESET_WORK ?= $(RX_RESET_BUILD)/pulses
RX_RESET_RTL ?= $(RTL_FILES)
RX_RESET_BENCH ?= tests/rx_reset/rx_reset_tb.sv
RX_RESET_SEEDS ?= 1 2 3 4

# The kit's SRAM macros with their behavioral cores and the clock gate cell, four-state
RX_RESET_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RX_RESET_MODELS = $(RX_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(RX_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(RX_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(RX_RESET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RX_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RX_RESET_CELLS = $(RX_RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: rx-reset-pulses rx-reset-pulses-fails

# One run of the bench for each seed, each of which must pass
rx-reset-pulses:
	@mkdir -p $(RX_RESET_WORK)
	@status=0; for seed in $(RX_RESET_SEEDS); do \
		log=$(RX_RESET_WORK)/seed$$seed.log; \
		timeout 300 $(call simulate4,$(RX_RESET_WORK),rx_reset_tb,$(RX_RESET_RTL) $(RX_RESET_MODELS) \
			$(RX_RESET_BENCH) +seed=$$seed,$(RX_RESET_CELLS)) > $$log 2>&1 || status=1; \
		grep -E 'rx reset: [a-z ]+: ' $$log | head -10; \
		grep -E '^rx reset: (PASS|FAIL),' $$log \
			|| { echo "rx reset: FAIL, seed $$seed ended without a summary"; status=1; }; \
	done; exit $$status

# The same bench on a copy of the RTL without the catch, as releases up to 1.1 had it, which must fail: there a
# pulse between two clk_core edges clears the write side but never reaches the read side, so the stream jumps
# with no slip.
rx-reset-pulses-fails:
	@rm -rf $(RX_RESET_BUILD)/release_1.1
	@mkdir -p $(RX_RESET_BUILD)/release_1.1
	cp -r rtl $(RX_RESET_BUILD)/release_1.1/
	patch -s -p1 -d $(RX_RESET_BUILD)/release_1.1 < tests/rx_reset/without_catch.patch
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory rx-reset-pulses RX_RESET_RTL="$(RTL_FILES:%=$(RX_RESET_BUILD)/release_1.1/%)" \
		RX_RESET_WORK=$(RX_RESET_BUILD)/release_1.1/run > $(RX_RESET_BUILD)/release_1.1/check.log 2>&1; then \
		echo "rx reset: release 1.1 passed the bench"; exit 1; \
	fi
	@grep -E 'rx reset: (unreported jump|slip|clear): ' $(RX_RESET_BUILD)/release_1.1/check.log | head -6
	@grep -E '^rx reset: (PASS|FAIL),' $(RX_RESET_BUILD)/release_1.1/check.log
	@for seed in $(RX_RESET_SEEDS); do \
		line=$$(grep -E '^rx reset: (PASS|FAIL),' $(RX_RESET_BUILD)/release_1.1/run/seed$$seed.log); \
		echo "$$line" | grep -q -E '^rx reset: FAIL,.*misses:.* slip [1-9]' && \
		echo "$$line" | grep -q -E '^rx reset: FAIL,.*misses:.* unreported jump [1-9]' \
			|| { echo "rx reset: seed $$seed on release 1.1 shows no unreported jump and missed slip"; exit 1; }; \
	done
	@echo "rx reset: release 1.1 failed every seed with unreported jumps and missed slips"
