# Release 1.4 as a metal-only ECO on the release 1.3 layout: the patched RTL's netlist against the base's gives
# the changed points, the map in eco/ wires spare cells in for them, and the touched nets are routed again.

METAL_ECO := $(BUILD)/metal_eco
METAL_ECO_MAP := eco/restart_map.tcl
METAL_ECO_FINAL := $(METAL_ECO)/final

$(METAL_ECO)/route.stamp: $(BASE_LAYOUT).def $(ECO_BUILD)/differences.txt FORCE
	$(call base_check,$(BASE_LAYOUT).def)
	$(call stamp,$(BASE_LAYOUT).odb $(ECO_BUILD)/differences.txt $(METAL_ECO_MAP) flow/metal_eco.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
$(METAL_ECO_FINAL).def: $(METAL_ECO)/route.stamp
	@mkdir -p $(METAL_ECO)
	BASE_ODB=$(abspath $(BASE_LAYOUT).odb) ECO_MAP=$(abspath $(METAL_ECO_MAP)) METAL_ECO_DIR=$(abspath $(METAL_ECO)) \
		ECO_DIFFERENCES=$(abspath $(ECO_BUILD)/differences.txt) $(call layout,metal_eco) > $(REPORTS)/metal_eco.log 2>&1 \
		|| { tail -20 $(REPORTS)/metal_eco.log; exit 1; }
	@grep '^metal eco:' $(REPORTS)/metal_eco.log
metal-eco: $(METAL_ECO_FINAL).def

.PHONY: metal-eco

# The ECO layout against the 1.3 layout: spares used by kind and group, nets routed again, and no cell added,
# removed, moved or resized
compare-eco: $(METAL_ECO_FINAL).def
	$(call base_check,$(BASE_LAYOUT).def)
	METAL_ECO=1 $(call compare_layouts,$(BASE_LAYOUT).def,$(METAL_ECO_FINAL).def,$(METAL_ECO)/compare.txt) \
		|| { tail -3 $(METAL_ECO)/compare.txt.log; exit 1; }
	@grep -v -E '^  (rewired|new net) ' $(METAL_ECO)/compare.txt

# The same on two spoiled copies of the ECO layout, each of which must fail: one cell moved right by a site, and
# one inverter swapped for the next size
compare-eco-fails: $(METAL_ECO_FINAL).def
	awk '!done && /^ *- [^ ]+ sg13g2_(nand|nor)[^ ]* .*PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " x + 480 " "); done = 1 } { print }' $(METAL_ECO_FINAL).def > $(METAL_ECO)/spoiled_moved.def
	! METAL_ECO=1 $(call compare_layouts,$(BASE_LAYOUT).def,$(METAL_ECO)/spoiled_moved.def,$(METAL_ECO)/compare_moved.txt)
	grep '^FAIL moved' $(METAL_ECO)/compare_moved.txt
	awk '!done && /^ *- [^ ]+ sg13g2_inv_1 .*PLACED/ { sub(/sg13g2_inv_1/, "sg13g2_inv_2"); done = 1 } { print }' \
		$(METAL_ECO_FINAL).def > $(METAL_ECO)/spoiled_resized.def
	! METAL_ECO=1 $(call compare_layouts,$(BASE_LAYOUT).def,$(METAL_ECO)/spoiled_resized.def,$(METAL_ECO)/compare_resized.txt)
	grep '^FAIL resized' $(METAL_ECO)/compare_resized.txt
	rm -f $(METAL_ECO)/spoiled_*.def

.PHONY: compare-eco compare-eco-fails

# Setup and hold through every pin that the change rewired, at both corners, on sign-off's parasitics
eco_paths = ROUTED_DEF=$(abspath $(1)) SPEF=$(abspath $(2)) CORNER=$(3) MAP_REPORT=$(abspath $(METAL_ECO)/map.rpt) \
	ROWS=$(abspath $(4)) openroad -threads $(THREADS) -exit -no_init scripts/eco_paths.tcl > $(4).log 2>&1
eco-paths: $(METAL_ECO_FINAL).def
	@test -f $(SLOW_SPEF) -a -f $(FAST_SPEF) || { echo "FAIL: no extracted parasitics in $(PARASITICS); run sign-off first"; exit 1; }
	@status=0; $(call eco_paths,$(METAL_ECO_FINAL).def,$(SLOW_SPEF),slow,$(METAL_ECO)/paths_slow.tsv) || status=1; \
	$(call eco_paths,$(METAL_ECO_FINAL).def,$(FAST_SPEF),fast,$(METAL_ECO)/paths_fast.tsv) || status=1; \
	{ echo "Paths through the pins that the metal-only change rewired, worst slack in ns (make eco-paths, scripts/eco_paths.tcl)"; \
	  cat $(METAL_ECO)/paths_slow.tsv $(METAL_ECO)/paths_fast.tsv; } > $(METAL_ECO)/paths.txt || status=1; \
	cat $(METAL_ECO)/paths.txt; grep -h '^eco_paths:' $(METAL_ECO)/paths_slow.tsv.log $(METAL_ECO)/paths_fast.tsv.log || status=1; \
	exit $$status

# The same at the slow corner with the new events bit's data wire made 300 times heavier: it must fail
eco-paths-fails: $(METAL_ECO_FINAL).def
	@test -f $(SLOW_SPEF) || { echo "FAIL: no extracted parasitics in $(PARASITICS); run sign-off first"; exit 1; }
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(METAL_ECO)/heavy.spef 300 --net eco_events_6_d
	! $(call eco_paths,$(METAL_ECO_FINAL).def,$(METAL_ECO)/heavy.spef,slow,$(METAL_ECO)/paths_heavy.tsv)
	grep -E '^eco_grid15_flop_0/D +slow +setup .* FAIL' $(METAL_ECO)/paths_heavy.tsv
	rm -f $(METAL_ECO)/heavy.spef

.PHONY: eco-paths eco-paths-fails
