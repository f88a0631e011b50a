# Release 1.2 is a functional ECO on the release 1.1 layout. The RTL under rtl/ stays as 1.1 froze it, so that
# the flow from synthesis rebuilds the 1.1 layout byte for byte; the change is kept as patches in eco/, applied
# here to a copy, and synthesized with the same script and settings.

ECO_BUILD := $(BUILD)/functional_eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
export ECO_NETLIST := $(abspath $(ECO_BUILD)/synth/synth.v)

# Patched copy of the RTL
$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES),$(notdir $(ECO_PATCHES)))
$(ECO_RTL_DIR)/.patched: $(ECO_BUILD)/rtl.stamp
	rm -rf $(ECO_RTL_DIR) $(ECO_BUILD)/copy
	mkdir -p $(ECO_BUILD)/copy && cp -r rtl $(ECO_BUILD)/copy/
	cd $(ECO_BUILD)/copy && for patch in $(abspath $(ECO_PATCHES)); do \
		patch -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	mv $(ECO_BUILD)/copy/rtl $(ECO_RTL_DIR) && rmdir $(ECO_BUILD)/copy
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
