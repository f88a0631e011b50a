# A functional ECO on the routed release layout: the points whose function changed, the patch of their cones,
# the patch placed and routed on the base database, repair of the new paths, and the comparison with the base.

include tools/netlist_compare.mk

BASE_LAYOUT := $(BUILD)/eco
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY := $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_LAYOUT_VARS = ECO_DIR=$(abspath $(ECO_BUILD)) BASE_ODB=$(abspath $(BASE_LAYOUT).odb) \
	ECO_PATCH=$(abspath $(ECO_BUILD)/patch.tcl)
FUNCTIONAL_ECO_FINAL := $(ECO_BUILD)/final

# The base is the layout of the last release run, whose SHA-256 eco/base.sha256 keeps. The flow rebuilds it from
# rtl/, and only with THREADS=6 byte for byte, since the router's result follows its thread count.
define base_check
	@test -f $(BASE_LAYOUT).def || { echo "FAIL: no base layout at $(BASE_LAYOUT).def"; exit 1; }
	@test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 eco/base.sha256)" || { \
		echo "FAIL: $(1) is not the release layout (eco/base.sha256); rebuild it with make eco THREADS=6"; exit 1; }
	@echo "base-check: $(1) is the release layout, $$(cut -d' ' -f3- eco/base.sha256)"
endef
base-check: $(BASE_LAYOUT).def
	$(call base_check,$(BASE_LAYOUT).def)

# The same check on a copy of the base with one byte changed: it must fail
base-check-fails:
	@test -f $(BASE_LAYOUT).def || { echo "FAIL: no base layout at $(BASE_LAYOUT).def"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	sed '0,/^DIEAREA/s/^DIEAREA/DIEAREA /' $(BASE_LAYOUT).def > $(ECO_BUILD)/spoiled_base.def
	! $(MAKE) --no-print-directory base-check BASE_LAYOUT=$(ECO_BUILD)/spoiled_base
	rm -f $(ECO_BUILD)/spoiled_base.def

# Points whose function differs between the base synthesis netlist and the patched copy's, by the checker
$(ECO_BUILD)/diff.stamp: $(BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v FORCE
	$(call stamp,$(BUILD)/synth/synth.v $(ECO_NETLIST) tools/netlist_compare.sh tools/tools.mk,$(SYNTHESIS_VERSION))
$(ECO_BUILD)/differences.txt: $(ECO_BUILD)/diff.stamp
	$(call netlist_compare,$(ECO_BUILD)/netlist_compare,$(BUILD)/synth/synth.v,$(ECO_NETLIST)) \
		> $(REPORTS)/eco_netlist_compare.log 2>&1 || { tail -5 $(REPORTS)/eco_netlist_compare.log; exit 1; }
	@tail -1 $(REPORTS)/eco_netlist_compare.log
	cp $(ECO_BUILD)/netlist_compare/differences.txt $@

# Their fan-in cones from the new netlist, as the patch that the layout stage reads
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/differences.txt scripts/netlist_diff.py
	python3 scripts/netlist_diff.py $(ECO_NETLIST) $< $@ --design $(DESIGN) --liberty $(ECO_LIBERTY) \
		--macros $(ECO_MACRO_LIBERTY)
eco-diff: $(ECO_BUILD)/differences.txt
	cat $<
eco-patch: $(ECO_BUILD)/patch.tcl

# The patch on the routed base: new cells on free sites, new registers in a scan chain, dead cells swept, and
# the touched nets routed again
$(ECO_BUILD)/patch.stamp: $(BASE_LAYOUT).def $(ECO_BUILD)/patch.tcl FORCE
	$(call base_check,$(BASE_LAYOUT).def)
	$(call stamp,$(BASE_LAYOUT).odb $(ECO_BUILD)/patch.tcl flow/functional_eco.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	$(ECO_LAYOUT_VARS) $(call layout,functional_eco) > $(REPORTS)/functional_eco.log 2>&1 \
		|| { tail -20 $(REPORTS)/functional_eco.log; exit 1; }
	@grep '^functional eco:' $(REPORTS)/functional_eco.log

# Repair of the new paths on extracted wires at both corners, and the final database, DEF, netlist and SPEF
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/patch.odb FORCE
	$(call stamp,$(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch_touched.txt $(FUNC_SDC) $(SHIFT_SDC) \
		flow/functional_eco_route.tcl flow/functional_eco.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
$(FUNCTIONAL_ECO_FINAL).def: $(ECO_BUILD)/final.stamp
	$(ECO_LAYOUT_VARS) $(call layout,functional_eco_route) > $(REPORTS)/functional_eco_route.log 2>&1 \
		|| { tail -20 $(REPORTS)/functional_eco_route.log; exit 1; }
	@grep '^functional eco:' $(REPORTS)/functional_eco_route.log
functional-eco: $(FUNCTIONAL_ECO_FINAL).def

# The ECO's netlist against the patched RTL, scan held off
functional-eco-equivalence: $(FUNCTIONAL_ECO_FINAL).def
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(abspath $(ECO_BUILD)/synth) \
		$(call equivalence,$(ECO_BUILD)/equivalence,$(FUNCTIONAL_ECO_FINAL).v)

# The ECO layout against the base. A cell of the base may move only if ECO_MOVES lists it with its reason.
# compare_layouts BASE NEW REPORT [release]: with release, moves are counted rather than failed.
ECO_MOVES ?=
compare_layouts = BASE_DEF=$(abspath $(1)) ECO_DEF=$(abspath $(2)) REPORT=$(abspath $(3)) ALLOWED_MOVES=$(ECO_MOVES) \
	$(if $(4),RELEASE_COMPARE=$(if $(filter outline,$(4)),outline,1)) openroad -threads $(THREADS) -exit -no_init scripts/compare_layouts.tcl > $(3).log 2>&1
compare-layouts: $(FUNCTIONAL_ECO_FINAL).def
	$(call base_check,$(BASE_LAYOUT).def)
	$(call compare_layouts,$(BASE_LAYOUT).def,$(FUNCTIONAL_ECO_FINAL).def,$(ECO_BUILD)/compare.txt) \
		|| { tail -3 $(ECO_BUILD)/compare.txt.log; exit 1; }
	@grep -v -E '^  (rewired|new net|added|removed) ' $(ECO_BUILD)/compare.txt

# The same on two spoiled copies of the ECO layout, each of which must fail: one cell of the base moved right
# by a site, and the first signal pin moved up by half a micron
compare-layouts-fails: $(FUNCTIONAL_ECO_FINAL).def
	awk '!done && /^ *- [^ ]+ sg13g2_(buf|inv|nand|nor|and|or)[^ ]* .*PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " x + 480 " "); done = 1 } { print }' $(FUNCTIONAL_ECO_FINAL).def > $(ECO_BUILD)/spoiled_cell.def
	! $(call compare_layouts,$(BASE_LAYOUT).def,$(ECO_BUILD)/spoiled_cell.def,$(ECO_BUILD)/compare_spoiled_cell.txt)
	grep '^FAIL moved' $(ECO_BUILD)/compare_spoiled_cell.txt
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } /^ *- / { signal = /USE SIGNAL/ } \
		pins && signal && !done && /(PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
		sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 500 " )"); done = 1 } { print }' \
		$(FUNCTIONAL_ECO_FINAL).def > $(ECO_BUILD)/spoiled_pin.def
	! $(call compare_layouts,$(BASE_LAYOUT).def,$(ECO_BUILD)/spoiled_pin.def,$(ECO_BUILD)/compare_spoiled_pin.txt)
	grep '^FAIL pins' $(ECO_BUILD)/compare_spoiled_pin.txt
	rm -f $(ECO_BUILD)/spoiled_cell.def $(ECO_BUILD)/spoiled_pin.def

.PHONY: base-check base-check-fails eco-diff eco-patch functional-eco functional-eco-equivalence functional-eco-equivalence-fails \
	compare-layouts compare-layouts-fails

# The same proof on the base netlist, which lacks the change: it must fail
functional-eco-equivalence-fails: $(BASE_LAYOUT).def
	! RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(abspath $(ECO_BUILD)/synth) \
		$(call equivalence,$(ECO_BUILD)/equivalence_base,$(BASE_LAYOUT).v) > $(ECO_BUILD)/equivalence_base.log 2>&1
	grep -E 'NOT-EQUIVALENT' $(ECO_BUILD)/equivalence_base.log | tail -1
