# Shortest rx_rst_n pulse that every asynchronous reset pin in its fan-out acts on, included by the top Makefile

RESET_PULSE_BUILD = build/reset_pulse
RESET_PULSE_NS ?= 1.0
reset_pulse = ROUTED_DEF=$(abspath $(1)) SPEF=$(abspath $(2)) CORNER=$(3) ROWS=$(abspath $(4)) PULSE=$(RESET_PULSE_NS) \
	openroad -threads $(THREADS) -exit -no_init scripts/reset_pulse.tcl > $(4).log 2>&1

.PHONY: reset-pulse reset-pulse-fails

# Both corners on the final layout and sign-off's parasitics; ROUTED_DEF, SLOW_SPEF and FAST_SPEF name others
reset-pulse:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) -a -f $(FAST_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics ($(ROUTED_DEF), $(SLOW_SPEF), $(FAST_SPEF))"; exit 1; }
	@mkdir -p $(RESET_PULSE_BUILD)
	@$(call reset_pulse,$(ROUTED_DEF),$(SLOW_SPEF),slow,$(RESET_PULSE_BUILD)/slow.tsv); status=$$?; \
	$(call reset_pulse,$(ROUTED_DEF),$(FAST_SPEF),fast,$(RESET_PULSE_BUILD)/fast.tsv) || status=1; \
	printf '%-44s %-16s %-5s %7s %7s %7s %7s %7s\n' pin cell corner d_fall d_rise slew mpw W_min; \
	cat $(RESET_PULSE_BUILD)/slow.tsv $(RESET_PULSE_BUILD)/fast.tsv 2>/dev/null; \
	grep -h -E '^(reset_pulse|Error)' $(RESET_PULSE_BUILD)/slow.tsv.log $(RESET_PULSE_BUILD)/fast.tsv.log; \
	for corner in slow fast; do grep -q '^reset_pulse: PASS' $(RESET_PULSE_BUILD)/$$corner.tsv.log || status=1; done; \
	exit $$status

# The check on the slow corner with the port's net made 300 times heavier, which stretches the distortion past
# the guaranteed pulse, and with no parasitics at all: each must fail
reset-pulse-fails:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics ($(ROUTED_DEF), $(SLOW_SPEF))"; exit 1; }
	@mkdir -p $(RESET_PULSE_BUILD)/fails
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(RESET_PULSE_BUILD)/fails/port_heavy.spef 300 --net rx_rst_n
	! $(call reset_pulse,$(ROUTED_DEF),$(RESET_PULSE_BUILD)/fails/port_heavy.spef,slow,$(RESET_PULSE_BUILD)/fails/port_heavy.tsv)
	grep '^reset_pulse: FAIL' $(RESET_PULSE_BUILD)/fails/port_heavy.tsv.log
	! $(call reset_pulse,$(ROUTED_DEF),$(RESET_PULSE_BUILD)/fails/missing.spef,slow,$(RESET_PULSE_BUILD)/fails/missing.tsv)
	grep 'reset_pulse: no file' $(RESET_PULSE_BUILD)/fails/missing.tsv.log
	@echo "reset pulse: the heavy port net and the missing parasitics both failed"
