# Drift tracker unit tests, included by the top Makefile

TRACKER_BUILD = build/tracker
TRACKER_WORK ?= $(TRACKER_BUILD)/unit
TRACKER_RTL ?= rtl/clock_gate.sv rtl/drift_tracker.sv

# The clock gate cell, four-state
TRACKER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TRACKER_MODELS = $(TRACKER_KIT)/sg13g2_udp.v
TRACKER_CELLS = $(TRACKER_KIT)/sg13g2_stdcell.v

.PHONY: tracker-unit

tracker-unit:
	@mkdir -p $(TRACKER_WORK)
	timeout 300 $(call simulate4,$(TRACKER_WORK),tracker_tb,$(TRACKER_RTL) $(TRACKER_MODELS) \
		tests/tracker/tracker_tb.sv,$(TRACKER_CELLS)) > $(TRACKER_WORK)/unit.log 2>&1; \
		status=$$?; grep -E 'tracker unit: ' $(TRACKER_WORK)/unit.log | tail -20; exit $$status
