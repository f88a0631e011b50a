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

# The same bench on spoiled copies of the RTL, each of which must fail with wrong delays or integrator values: a slot that keeps a
# valid bit while slopes are invalid, an update without the paired slope's valid bit, LAT 1 read from the
# slots instead of the slope input, both loop terms shifted without rounding, the integral term's halves
# rounded down for an inverted echo, the integrator's upper bits added to the delay without its bit 15, and an
# integrator that keeps no fraction, its term rounded at KI to a whole delay step.
TRACKER_SPOILS := slot_valid_kept update_unpaired read_bypass_removed shift_truncated tie_rounded_down \
	fraction_unrounded fraction_dropped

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
		echo "$$line" | grep -q -E '^tracker unit: FAIL,.*misses: (delay [1-9]|delay 0, integrator [1-9])' \
			|| { echo "tracker unit: $$spoil shows no delay or integrator misses"; exit 1; }; \
	done
	@echo "tracker unit: every spoiled run failed with wrong delays or integrator values"

# A software DELAY write and the sequencer's ALIGN load at one edge, and one edge apart in both orders: the
# software value must win at the shared edge and tracking must go on from it.
TRACKER_ALIGN_WORK ?= $(TRACKER_BUILD)/align_write
TRACKER_ALIGN_RTL ?= $(addprefix rtl/,clock_gate.sv sequencer.sv drift_tracker.sv)

.PHONY: tracker-align-write tracker-align-write-fails

tracker-align-write:
	@mkdir -p $(TRACKER_ALIGN_WORK)
	timeout 300 $(call simulate4,$(TRACKER_ALIGN_WORK),align_write_tb,$(TRACKER_ALIGN_RTL) $(TRACKER_MODELS) \
		tests/tracker/align_write_tb.sv,$(TRACKER_CELLS)) > $(TRACKER_ALIGN_WORK)/align_write.log 2>&1; \
		status=$$?; grep -E 'tracker align write: ' $(TRACKER_ALIGN_WORK)/align_write.log | tail -20; exit $$status

# The same bench on a copy in which ALIGN wins over the software write: it must fail with wrong delays.
tracker-align-write-fails:
	@rm -rf $(TRACKER_BUILD)/align_fails
	@copy=$(TRACKER_BUILD)/align_fails/align_priority; \
	mkdir -p $$copy && cp -r rtl $$copy/rtl \
		&& patch -s -p1 -d $$copy < tests/tracker/align_priority.patch || exit 1; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory tracker-align-write \
		TRACKER_ALIGN_RTL="$(addprefix $$copy/rtl/,clock_gate.sv sequencer.sv drift_tracker.sv)" \
		TRACKER_ALIGN_WORK=$$copy/run > $$copy/check.log 2>&1; then \
		echo "tracker align write: align_priority passed the bench"; exit 1; \
	fi; \
	grep -E 'tracker align write: delay: ' $$copy/check.log | head -3; \
	line=$$(grep -E '^tracker align write: (PASS|FAIL),' $$copy/check.log); \
	echo "align_priority: $$line"; \
	echo "$$line" | grep -q -E '^tracker align write: FAIL,.*misses:.*delay [1-9]' \
		|| { echo "tracker align write: align_priority shows no delay misses"; exit 1; }
	@echo "tracker align write: the copy that gives ALIGN the priority failed with wrong delays"
