# Drift tracker unit tests, included by the top Makefile

TRACKER_BUILD = build/tracker
TRACKER_WORK ?= $(TRACKER_BUILD)/unit
TRACKER_RTL ?= rtl/clock_gate.sv rtl/drift_tracker.sv

# The clock gate cell, four-state
TRACKER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TRACKER_MODELS = $(TRACKER_KIT)/sg13g2_udp.v
TRACKER_CELLS = $(TRACKER_KIT)/sg13g2_stdcell.v

.PHONY: tracker-unit tracker-unit-fails

tracker-unit:
	@mkdir -p $(TRACKER_WORK)
	timeout 300 $(call simulate4,$(TRACKER_WORK),tracker_tb,$(TRACKER_RTL) $(TRACKER_MODELS) \
		tests/tracker/tracker_tb.sv,$(TRACKER_CELLS)) > $(TRACKER_WORK)/unit.log 2>&1; \
		status=$$?; grep -E 'tracker unit: ' $(TRACKER_WORK)/unit.log | tail -20; exit $$status

# The same bench on spoiled copies of the RTL, each of which must fail with wrong delays: a slot that keeps a
# valid bit while slopes are invalid, an update without the paired slope's valid bit, and LAT 1 read from the
# slots instead of the slope input.
TRACKER_SPOILS := slot_valid_kept update_unpaired read_bypass_removed

tracker-unit-fails:
	@rm -rf $(TRACKER_BUILD)/fails
	@for spoil in $(TRACKER_SPOILS); do \
		copy=$(TRACKER_BUILD)/fails/$$spoil; \
		mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -p1 -d $$copy < tests/tracker/$$spoil.patch || exit 1; \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory tracker-unit \
			TRACKER_RTL="$(addprefix $$copy/,$(TRACKER_RTL))" TRACKER_WORK=$$copy/run > $$copy/check.log 2>&1; then \
			echo "tracker unit: $$spoil passed the bench"; exit 1; \
		fi; \
		line=$$(grep -E '^tracker unit: (PASS|FAIL),' $$copy/check.log); \
		echo "$$spoil: $$line"; \
		echo "$$line" | grep -q -E '^tracker unit: FAIL,.*: delay [1-9]' \
			|| { echo "tracker unit: $$spoil shows no delay misses"; exit 1; }; \
	done
	@echo "tracker unit: every spoiled run failed with wrong delays"
