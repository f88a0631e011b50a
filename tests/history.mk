# Transmit history read tests, included by the top Makefile

HISTORY_BUILD = build/history
HISTORY_WORK ?= $(HISTORY_BUILD)/reads
HISTORY_RTL ?= rtl/clock_gate.sv rtl/sram_2p_512x16.sv rtl/tx_history.sv
HISTORY_ARGS ?=

# The kit's SRAM macro, its behavioral core and the clock gate cell, four-state
HISTORY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HISTORY_MODELS = $(HISTORY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(HISTORY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(HISTORY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
HISTORY_CELLS = $(HISTORY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: history-reads history-reads-fails

history-reads:
	@mkdir -p $(HISTORY_WORK)
	timeout 300 $(call simulate4,$(HISTORY_WORK),history_reads_tb,$(HISTORY_RTL) $(HISTORY_MODELS) \
		tests/history/history_reads_tb.sv $(HISTORY_ARGS),$(HISTORY_CELLS)) > $(HISTORY_WORK)/reads.log 2>&1; \
		status=$$?; grep -E 'history reads: ' $(HISTORY_WORK)/reads.log | tail -20; exit $$status

# The same bench on spoiled copies of the RTL, and once with a delay below D_MIN. Each run must fail, with misses
# of the kind that its spoil stands for in the summary line. A DOUT register that loads at every edge from its own
# bank still holds the right word, because the macro keeps B_DOUT until its next read, so only the DOUT load
# check sees it.
HISTORY_SPOILS := read_enable_high:read read_gate_open:address.load dout_every_cycle:DOUT.load \
	dout_other_bank:data attributes_early:phase attributes_early:valid write_next_row:write

history-reads-fails:
	@rm -rf $(HISTORY_BUILD)/fails
	@for spoil in $(sort $(foreach pair,$(HISTORY_SPOILS),$(firstword $(subst :, ,$(pair))))); do \
		copy=$(HISTORY_BUILD)/fails/$$spoil; \
		mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -p1 -d $$copy < tests/history/$$spoil.patch || exit 1; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory history-reads \
			HISTORY_RTL="$(addprefix $$copy/,$(HISTORY_RTL))" HISTORY_WORK=$$copy/run > $$copy/check.log 2>&1; then \
			echo "history reads: $$spoil passed the bench"; exit 1; \
		fi; \
	done
	@mkdir -p $(HISTORY_BUILD)/fails/below_min
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory history-reads HISTORY_ARGS=+delay_below_min \
		HISTORY_WORK=$(HISTORY_BUILD)/fails/below_min/run > $(HISTORY_BUILD)/fails/below_min/check.log 2>&1; then \
		echo "history reads: a delay below D_MIN passed the bench"; exit 1; \
	fi
	@for pair in $(HISTORY_SPOILS) below_min:collision; do \
		spoil=$${pair%%:*}; kind=$${pair#*:}; kind=$${kind/./ }; \
		line=$$(grep -E '^history reads: (PASS|FAIL),' $(HISTORY_BUILD)/fails/$$spoil/check.log); \
		echo "$$spoil ($$kind): $$line"; \
		echo "$$line" | grep -q -E "^history reads: FAIL,.*[:,] $$kind [1-9]" \
			|| { echo "history reads: $$spoil shows no $$kind misses"; exit 1; }; \
	done
	@echo "history reads: every spoiled run failed on its own check"
