# Scan shift and reset X checks, included at the end of the top Makefile

CHECKS := build/checks
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# Netlist under test: the placed one by default. For another stage, set all three, e.g. the routed netlist with
# the layout log that holds the stitching lines.
SCAN_NETLIST ?= $(BUILD)/place.v
SCAN_NETLIST_STAGE ?= $(BUILD)/place.def
SCAN_REPORT ?= $(REPORTS)/place.log
SCAN_WORK ?= $(CHECKS)/scan
XCHECK_WORK ?= $(CHECKS)/xcheck

CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBERTY := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
SCAN_LIBERTY := $(CELL_LIBERTY) $(MACRO_LIBERTY)
SCAN_MODELS := $(CHECKS)/models/cells.v $(CHECKS)/models/macros.v tests/scan/clock_gate_cells.v

# The kit's own models for the four-state runs
SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_PRIMITIVES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails xcheck-netlist

# Cell models from Liberty
$(CHECKS)/models/cells.v $(CHECKS)/models/macros.v &: tests/scan/cell_models.sh $(SCAN_LIBERTY)
	tests/scan/cell_models.sh $(CHECKS)/models $(SCAN_LIBERTY)

# scan_shift NETLIST WORK_DIR: traces the chains, builds the testbench on the netlist and shifts every chain.
# Flops start from random values, which the first pass of zeros flushes.
define scan_shift
	@mkdir -p $(2)
	python3 tests/scan/scan_chains.py --netlist $(1) --top $(DESIGN) $(SCAN_LIBERTY:%=--liberty %) \
		--report $(SCAN_REPORT) --out $(2)/chains.txt --plusargs $(2)/chains.args
	$(call simulate2,$(2),scan_shift_tb,$(SCAN_MODELS) $(1) tests/scan/scan_shift_tb.sv) > $(2)/build.log 2>&1 \
		|| { tail -20 $(2)/build.log; exit 1; }
	timeout 600 $(call simulate2_run,$(2),scan_shift_tb,$$(cat $(2)/chains.args)) > $(2)/shift.log 2>&1; \
		status=$$?; grep -E 'scan shift: ' $(2)/shift.log; exit $$status
endef

scan-shift: $(SCAN_NETLIST_STAGE) $(SCAN_MODELS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_WORK))

# The same on a copy of the netlist in which a chain's falling-edge head flop trades places with a rising-edge
# flop: the check must fail on that chain, and for a mismatch rather than a build fault
scan-shift-fails: $(SCAN_NETLIST_STAGE) $(SCAN_MODELS)
	@mkdir -p $(CHECKS)/scan-fails
	python3 tests/scan/swap_flops.py --netlist $(SCAN_NETLIST) --top $(DESIGN) $(SCAN_LIBERTY:%=--liberty %) \
		--out $(CHECKS)/scan-fails/swapped.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift \
		SCAN_NETLIST=$(CHECKS)/scan-fails/swapped.v SCAN_WORK=$(CHECKS)/scan-fails > $(CHECKS)/scan-fails/check.log 2>&1
	@grep -E 'scan shift: FAIL chain' $(CHECKS)/scan-fails/check.log
	@! grep -E '^scan shift: all [0-9]+ chains pass' $(CHECKS)/scan-fails/check.log

# xcheck_run WORK_DIR SOURCES LIBRARIES: the reset X testbench on the given design
define xcheck_run
	@mkdir -p $(1)
	timeout 600 $(call simulate4,$(1),xcheck_tb,$(2) tests/xcheck/xcheck_tb.sv,$(3)) > $(1)/xcheck.log 2>&1; \
		status=$$?; grep -E 'xcheck: ' $(1)/xcheck.log | head -40; exit $$status
endef

xcheck:
	$(call xcheck_run,$(XCHECK_WORK),$(RTL_FILES) $(SRAM_MODELS) $(CELL_PRIMITIVES),$(CELL_MODELS))

xcheck-netlist: $(SCAN_NETLIST_STAGE)
	$(call xcheck_run,$(CHECKS)/xcheck-netlist,$(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_PRIMITIVES),$(CELL_MODELS))

# The same on a copy of the RTL whose sequencer state register has lost its reset: ec_ref_valid must be reported
# unknown
xcheck-fails:
	rm -rf $(CHECKS)/xcheck-fails
	mkdir -p $(CHECKS)/xcheck-fails
	cp -r rtl $(CHECKS)/xcheck-fails/
	patch -p1 -d $(CHECKS)/xcheck-fails < tests/xcheck/no_state_reset.patch
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck \
		RTL_FILES="$(RTL_FILES:%=$(CHECKS)/xcheck-fails/%)" XCHECK_WORK=$(CHECKS)/xcheck-fails/run \
		> $(CHECKS)/xcheck-fails/check.log 2>&1
	@grep -E 'xcheck: .+ unknown in [0-9]+ samples' $(CHECKS)/xcheck-fails/check.log
	@grep -q -E 'xcheck: ec_ref_valid unknown in [0-9]+ samples' $(CHECKS)/xcheck-fails/check.log
	@! grep -E 'xcheck: no control output unknown' $(CHECKS)/xcheck-fails/check.log

# Workload power by unit and by kind from the power inputs of a sign-off folder, written to
# signoff/reports/power-$(POWER_RUN).txt. POWER_RUN names the run whose sign-off folder POWER_SIGNOFF is, e.g.
# make power-table POWER_SIGNOFF=/var/cache/dalry-eca/release/signoff/dalry_eca POWER_RUN=014. POWER_FILL_SPEF,
# where given, adds the total on parasitics that count the fill.
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_RUN ?=
POWER_FILL_SPEF ?=

.PHONY: power-table

power-table:
	@test -n "$(POWER_RUN)" || { echo "FAIL: POWER_RUN must name the run that $(POWER_SIGNOFF) belongs to"; exit 1; }
	@mkdir -p $(CHECKS)
	SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF)) RUN=$(POWER_RUN) TABLE=$(abspath signoff/reports/power-$(POWER_RUN).txt) \
		FILL_SPEF=$(if $(POWER_FILL_SPEF),$(abspath $(POWER_FILL_SPEF))) \
		openroad -threads $(THREADS) -exit -no_init scripts/power_table.tcl > $(CHECKS)/power_table.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(CHECKS)/power_table.log; exit 1; }
	@grep -E '^power_table: PASS' $(CHECKS)/power_table.log
