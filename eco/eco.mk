# Release 1.2 is a functional ECO on the release 1.1 layout. The RTL under rtl/ stays as 1.1 froze it, so that
# the flow from synthesis rebuilds the 1.1 layout byte for byte; the change is kept as patches in eco/, applied
# here to a copy, and synthesized with the same script and settings.

ECO_BUILD := $(BUILD)/functional_eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
export ECO_NETLIST := $(abspath $(ECO_BUILD)/synth/synth.v)

# Patched copy of the RTL, made in a folder of its own so that makes running side by side don't patch it twice
$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES),$(notdir $(ECO_PATCHES)))
$(ECO_RTL_DIR)/.patched: $(ECO_BUILD)/rtl.stamp
	@mkdir -p $(ECO_BUILD)
	copy=$$(mktemp -d $(ECO_BUILD)/copy.XXXXXX) && cp -r rtl $$copy/ && \
	for patch in $(abspath $(ECO_PATCHES)); do \
		patch -s -p1 -d $$copy --no-backup-if-mismatch --forward < $$patch || exit 1; done && \
	rm -rf $(ECO_RTL_DIR) && mv $$copy/rtl $(ECO_RTL_DIR) && rmdir $$copy
	@for file in $(ECO_RTL_FILES); do test -f $$file || { echo "FAIL: $$file is not in the patched copy"; exit 1; }; done
	touch $@
eco-rtl: $(ECO_RTL_DIR)/.patched

# Synthesis of the patched copy
$(ECO_BUILD)/synth.stamp: $(ECO_RTL_DIR)/.patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) $(SYNTHESIS_VERSION))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/synth $(REPORTS)
	$(call synthesize,$(ECO_BUILD)/synth,$(abspath $(FUNC_SDC)),$(ECO_RTL_FILES)) > $(REPORTS)/eco_synth.log 2>&1 \
		|| { tail -20 $(REPORTS)/eco_synth.log; exit 1; }
eco-synth: $(ECO_BUILD)/synth/synth.v

.PHONY: eco-rtl eco-synth

# The reset X check on the patched copy
xcheck-eco: $(ECO_RTL_DIR)/.patched
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck RTL_FILES="$(ECO_RTL_FILES)" \
		XCHECK_WORK=$(CHECKS)/xcheck-eco

.PHONY: xcheck-eco
