# Dalry-ECA build. Each stage saves its database under build/dalry_eca and is redone only when the content of
# its inputs changes: every stage depends on a stamp that holds a hash of its inputs and settings, and the stamp
# is rewritten only when that hash changes.

SHELL := /bin/bash
DESIGN := dalry_eca
LANES ?= 48
THREADS ?= 8
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/messages.mk

# Sources in design.json's order, else packages first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif

# Speed grades. The constraints read the clk_core and rx_fclk period in ns from CORE_PERIOD. One layout serves
# both parts: it is built and closed at the 135 MHz part's period, and signed off for each part under its own
# configuration. PART picks the part that the own checks of the routed layout judge.
LAYOUT_PERIOD := 7.407
PART ?= 135
PART_PERIOD_135 := 7.407
PART_PERIOD_115 := 8.695
PART_CONFIG_135 := signoff/$(DESIGN)_135.toml
PART_CONFIG_115 := signoff/$(DESIGN).toml
PART_SIGNOFF_135 := build/signoff/$(DESIGN)_135
PART_SIGNOFF_115 := build/signoff/$(DESIGN)
# The kit's whole rule set on the same GDS, in a run of its own: a release of over 10,000 cells leaves the extra
# rules out, and the density rules include TopMetal2's, which is the chip's layer
RULES_CONFIG := signoff/$(DESIGN)_drc.toml
RULES_SIGNOFF := build/signoff/$(DESIGN)_drc
export PART_PERIOD_135 PART_PERIOD_115
ifeq ($(PART_PERIOD_$(PART)),)
$(error PART is 135 or 115, not $(PART))
endif
export CORE_PERIOD := $(PART_PERIOD_$(PART))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/libraries.tcl flow/scan.tcl

# One group of spare cells, kind:master:count, as the plan's section on spare cells sets it. Placement builds the
# groups from it and the reach check judges them by it.
export SPARE_GROUP := inv:sg13g2_inv_1:2 buf:sg13g2_buf_2:1 nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:1 \
	and2:sg13g2_and2_1:1 or2:sg13g2_or2_1:1 o21ai:sg13g2_o21ai_1:1 a21oi:sg13g2_a21oi_1:1 a22oi:sg13g2_a22oi_1:1 \
	xnor2:sg13g2_xnor2_1:1 mux2:sg13g2_mux2_1:1 \
	flop:sg13g2_sdfrbpq_1:2 gate:sg13g2_slgcp_1:1 high:sg13g2_tiehi:1

# Variables that every layout stage reads
export DESIGN_NAME := $(DESIGN)
export THREADS
export RESULTS := $(abspath $(BUILD))
export REPORTS := $(abspath $(REPORTS))
export FUNC_SDC := $(abspath $(FUNC_SDC))
export SHIFT_SDC := $(abspath $(SHIFT_SDC))
export NETLIST := $(abspath $(BUILD)/synth/synth.v)
export RTL_FILES
export LANES
export DESIGN
export SYNTH_DIR := $(abspath $(BUILD)/synth)

# stamp FILES, SETTINGS: rewrite $@ only when the hash of the files' content and the settings changes. Paths are
# left out of the hash, so a checkout elsewhere reuses a build folder.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan pdn place cts route clock-input eco gds fill picture fill-picture units-picture views check-routed check-routed-fails path-classes hold-cells signoff early spare-reach-placed equivalence final-equivalence check-floorplan check-floorplan-fails ci signoff-bench signoff-bench-135 design-135 clean FORCE
all: place

# The 135 MHz part's design file for sign-off: design.json with that part's clk_core and rx_fclk period, and
# every bench run at it (the bench's +period_ns)
DESIGN_135 := $(BUILD)/design_135.json
$(DESIGN_135): design.json Makefile
	@mkdir -p $(dir $@)
	python3 -c 'import json; design = json.load(open("design.json")); \
		clocks = [clock for clock in design["clocks"] if clock["port"] in ("clk_core", "rx_fclk")]; \
		assert len(clocks) == 2; \
		[clock.update(period_ns=$(PART_PERIOD_135), target_ns=$(PART_PERIOD_135)) for clock in clocks]; \
		design["bench"]["plusargs"] = [run + " +period_ns=$(PART_PERIOD_135)" for run in design["bench"]["plusargs"]]; \
		json.dump(design, open("$@", "w"), indent=2)'
design-135: $(DESIGN_135)

# Every layout stage, and whatever builds on it, runs at the layout's period
$(BUILD)/synth/synth.v $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/place.def $(BUILD)/cts.def $(BUILD)/route.def \
	$(BUILD)/clock_input.def $(BUILD)/eco.def: export CORE_PERIOD := $(LAYOUT_PERIOD)

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) CORE_PERIOD=$(LAYOUT_PERIOD) $(SYNTHESIS_VERSION))
$(BUILD)/synth/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth $(REPORTS)
	$(call synthesize,$(BUILD)/synth,$(abspath $(FUNC_SDC)),$(RTL_FILES)) > $(REPORTS)/synth.log 2>&1 || { tail -20 $(REPORTS)/synth.log; exit 1; }
	@grep -E '$(SYNTHESIS_SUMMARY)' $(REPORTS)/synth.log || true
synth: $(BUILD)/synth/synth.v

# Floorplan, scan flops and pins
$(BUILD)/floorplan.stamp: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$(BUILD)/synth/synth.v $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON),$(ROUTER_VERSION) CORE_PERIOD=$(LAYOUT_PERIOD))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(REPORTS)
	$(call layout,floorplan) > $(REPORTS)/floorplan.log 2>&1 || { tail -20 $(REPORTS)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(REPORTS)/floorplan.log
floorplan: $(BUILD)/floorplan.odb

# Power grid
$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl flow/libraries.tcl,$(ROUTER_VERSION))
$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,pdn) > $(REPORTS)/pdn.log 2>&1 || { tail -20 $(REPORTS)/pdn.log; exit 1; }
pdn: $(BUILD)/pdn.odb

# Placement, scan chains and repair
$(BUILD)/place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb $(FUNC_SDC) flow/place.tcl flow/spares.tcl $(FLOW_COMMON),$(ROUTER_VERSION) $(SPARE_GROUP) CORE_PERIOD=$(LAYOUT_PERIOD))
$(BUILD)/place.def: $(BUILD)/place.stamp
	$(call layout,place) > $(REPORTS)/place.log 2>&1 || { tail -20 $(REPORTS)/place.log; exit 1; }
	@grep -E '^(wns|tns|worst slack|Design area|scan:)' $(REPORTS)/place.log
place: $(BUILD)/place.def

# Clock trees, then repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl $(FLOW_COMMON),$(ROUTER_VERSION) $(CLOCK_TREE_OPTIONS) CORE_PERIOD=$(LAYOUT_PERIOD))
$(BUILD)/cts.def: $(BUILD)/cts.stamp
	$(call layout,cts) > $(REPORTS)/cts.log 2>&1 || { tail -20 $(REPORTS)/cts.log; exit 1; }
	@grep -E '^(wns|tns|worst slack|Design area)' $(REPORTS)/cts.log
cts: $(BUILD)/cts.def

# Routing and extraction
$(BUILD)/route.stamp: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(FLOW_COMMON),$(ROUTER_VERSION) CORE_PERIOD=$(LAYOUT_PERIOD))
$(BUILD)/route.def: $(BUILD)/route.stamp
	$(call layout,route) > $(REPORTS)/route.log 2>&1 || { tail -20 $(REPORTS)/route.log; exit 1; }
	@grep -E '^(route:|wns|tns|worst slack|Design area)' $(REPORTS)/route.log
route: $(BUILD)/route.def

# The forwarded clock's input buffer, added to the routed design
$(BUILD)/clock_input.stamp: $(BUILD)/route.def FORCE
	$(call stamp,$(BUILD)/route.odb flow/clock_input.tcl flow/layout_changes.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
$(BUILD)/clock_input.def: $(BUILD)/clock_input.stamp
	$(call layout,clock_input) > $(REPORTS)/clock_input.log 2>&1 || { tail -20 $(REPORTS)/clock_input.log; exit 1; }
	@grep '^clock_input:' $(REPORTS)/clock_input.log
clock-input: $(BUILD)/clock_input.def

# ECO on the routed design: what extracted timing still fails in any scene is repaired and routed again
$(BUILD)/eco.stamp: $(BUILD)/clock_input.def FORCE
	$(call stamp,$(BUILD)/clock_input.odb $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl flow/layout_changes.tcl $(FLOW_COMMON),$(ROUTER_VERSION) CORE_PERIOD=$(LAYOUT_PERIOD))
$(BUILD)/eco.def: $(BUILD)/eco.stamp
	$(call layout,eco) > $(REPORTS)/eco.log 2>&1 || { tail -20 $(REPORTS)/eco.log; exit 1; }
	@grep '^eco:' $(REPORTS)/eco.log
eco: $(BUILD)/eco.def

# The final layout, which every later step reads: the routed layout after its timing ECO
FINAL := $(BUILD)/eco

# GDS with the kit's cell and SRAM layouts
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
$(BUILD)/gds.stamp: $(FINAL).def FORCE
	$(call stamp,$(FINAL).def scripts/def2gds.py,$(KIT_LEFS) $(KIT_GDS))
$(BUILD)/routed.gds: $(BUILD)/gds.stamp
	klayout -zz -r scripts/def2gds.py -rd routed=$(FINAL).def -rd out=$@ -rd lefs="$(KIT_LEFS)" \
		-rd layouts="$(KIT_GDS)" -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map > $(REPORTS)/gds.log 2>&1 \
		|| { grep -v 'No mapping' $(REPORTS)/gds.log | tail -5; exit 1; }
	@grep '^def2gds' $(REPORTS)/gds.log

# Fill stage: the routed GDS filled to the kit's density rules, which every later step reads as the final GDS.
# FILL_SHAPES lists the fill, so that the views' extraction can count it.
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
FILL_SHAPES := $(BUILD)/fill.tsv
$(BUILD)/fill.stamp: $(BUILD)/routed.gds FORCE
	$(call stamp,$(BUILD)/routed.gds flow/fill.py $(FILL_RULES),)
$(BUILD)/final.gds: $(BUILD)/fill.stamp
	klayout -zz -r flow/fill.py -rd routed=$(BUILD)/routed.gds -rd out=$@ -rd rules=$(FILL_RULES) \
		-rd shapes=$(FILL_SHAPES) > $(REPORTS)/fill.log 2>&1 || { tail -5 $(REPORTS)/fill.log; exit 1; }
	@grep '^fill:' $(REPORTS)/fill.log
gds: $(BUILD)/routed.gds
fill: $(BUILD)/final.gds

# The layout picture of the README
doc/layout.png: $(FINAL).def scripts/layout_image.tcl
	ROUTED_DEF=$(abspath $(FINAL).def) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit -no_init scripts/layout_image.tcl > $(REPORTS)/layout_image.log 2>&1 \
		|| { tail -5 $(REPORTS)/layout_image.log; exit 1; }
picture: doc/layout.png

# Density of each filled layer over the L and per window of the kit's density grid, a report for the documents;
# DENSITY_RUN names the run that made it. On the routed GDS, which has no outline on prBoundary, it must fail.
DENSITY_RUN ?= $(shell tail -n 1 runs/table.csv | cut -d, -f1)
density-report: $(BUILD)/final.gds scripts/density_report.py
	@mkdir -p $(VIEWS)
	klayout -zz -r scripts/density_report.py -rd gds=$(BUILD)/final.gds -rd report=$(abspath $(VIEWS))/density.txt \
		-rd run=$(DENSITY_RUN) > $(REPORTS)/density_report.log 2>&1 || { tail -5 $(REPORTS)/density_report.log; exit 1; }
	@cat $(VIEWS)/density.txt
density-report-fails: $(BUILD)/routed.gds scripts/density_report.py
	! klayout -zz -r scripts/density_report.py -rd gds=$(BUILD)/routed.gds -rd report=$(abspath $(BUILD))/density_spoiled.txt \
		-rd run=none > $(REPORTS)/density_report_spoiled.log 2>&1
	grep 'no outline on prBoundary' $(REPORTS)/density_report_spoiled.log
.PHONY: density-report density-report-fails

# The picture of the fill's extent, from the final GDS; FILL_RUN names the run that made it
FILL_RUN ?= $(shell tail -n 1 runs/table.csv | cut -d, -f1)
doc/fill.png: $(BUILD)/final.gds scripts/fill_image.py
	klayout -zz -r scripts/fill_image.py -rd gds=$(BUILD)/final.gds -rd image=$(abspath $@) -rd run=$(FILL_RUN) \
		> $(REPORTS)/fill_image.log 2>&1 || { tail -5 $(REPORTS)/fill_image.log; exit 1; }
fill-picture: doc/fill.png

# The placed cells coloured by unit, over the macros and the L. It draws the layout named by UNITS_DEF and
# rebuilds nothing, so the release layout can be drawn from wherever it lies.
UNITS_DEF ?= $(FINAL).def
UNITS_RUN ?= $(shell tail -n 1 runs/table.csv | cut -d, -f1)
units-picture:
	@test -f $(UNITS_DEF) || { echo "FAIL: no layout at $(UNITS_DEF)"; exit 1; }
	@mkdir -p $(REPORTS)
	klayout -zz -r scripts/unit_image.py -rd routed=$(abspath $(UNITS_DEF)) -rd lefs="$(KIT_LEFS)" \
		-rd image=$(abspath doc/units.png) -rd run=$(UNITS_RUN) > $(REPORTS)/unit_image.log 2>&1 \
		|| { tail -5 $(REPORTS)/unit_image.log; exit 1; }
	@cat $(REPORTS)/unit_image.log

# The integration notes' table of every signal pin, from the final layout; PINS_RUN names the run that made it
PINS_RUN ?= $(shell tail -n 1 runs/table.csv | cut -d, -f1)
pin-table: $(FINAL).def scripts/pin_table.py
	python3 scripts/pin_table.py $(FINAL).def $(PINS_RUN) doc/pins.rst
.PHONY: pin-table

# Feed points for IR drop, where the chip's TopMetal2 straps cross ours
signoff/$(DESIGN).power.toml: $(FINAL).def scripts/power_sources.tcl
	ROUTED_DEF=$(abspath $(FINAL).def) SOURCES=$(abspath $@) openroad -threads $(THREADS) -exit -no_init \
		scripts/power_sources.tcl > $(REPORTS)/power_sources.log 2>&1 || { tail -5 $(REPORTS)/power_sources.log; exit 1; }

# Hand-off views: GDS, the LEF of the L, parasitics and Liberty at each corner, a shift-mode Liberty at the slow and
# fast corner, netlist, and the SDC of both modes, the functional one for each part.
# They read the final layout through FINAL.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)

# One extraction per corner with sign-off's rules, in OpenROAD's extractor, since the router's lacks adjust_rc.
# It counts the fill as grounded metal, which sign-off's own extraction cannot see.
$(VIEW_SPEFS) &: $(FINAL).def $(BUILD)/final.gds scripts/corner_parasitics.tcl
	@mkdir -p $(VIEWS)
	ROUTED_DEF=$(abspath $(FINAL).def) SPEF_DIR=$(abspath $(VIEWS)) FILL_SHAPES=$(abspath $(FILL_SHAPES)) \
		openroad -threads $(THREADS) -exit -no_init \
		scripts/corner_parasitics.tcl > $(REPORTS)/views_parasitics.log 2>&1 || { tail -5 $(REPORTS)/views_parasitics.log; exit 1; }

$(VIEWS)/$(DESIGN).lef: $(FINAL).def $(BUILD)/final.gds $(VIEW_SPEFS) flow/views.tcl scripts/lef_outline.py
	@mkdir -p $(VIEWS)
	for view in slow,func,135 typical,func,135 fast,func,135 slow,shift,135 fast,shift,135 slow,func,115; do \
		IFS=, read corner mode part <<< "$$view"; period=PART_PERIOD_$$part; \
		VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_PART=$$part LAYOUT_PART=135 CORE_PERIOD=$${!period} \
			VIEWS=$(abspath $(VIEWS)) FINAL_ODB=$(abspath $(FINAL).odb) \
			$(call layout,views) > $(REPORTS)/views_$${view//,/_}.log 2>&1 || { tail -5 $(REPORTS)/views_$${view//,/_}.log; exit 1; }; \
	done
	python3 scripts/lef_outline.py $(VIEWS)/$(DESIGN).box.lef $(FINAL).def $@
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	rm -f $(VIEWS)/$(DESIGN).spef
views: $(VIEWS)/$(DESIGN).lef

# Each corner's model against flat timing of the final layout with that corner's parasitics, at a few ports of
# every interface and at the clock insertion: compare_views CORNER SPEF_CORNER MODEL TABLE [MODE], MODEL a file
compare_views = FINAL_DEF=$(abspath $(FINAL).def) SPEF=$(abspath $(VIEWS)/$(DESIGN)_$(2).spef) \
	MODEL=$(abspath $(3)) CORNER=$(1) MODE=$(or $(5),func) ROWS=$(abspath $(4)) \
	openroad -threads $(THREADS) -exit -no_init scripts/compare_views.tcl > $(4).log 2>&1
VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
# The abstract in a trial top, where buffers in the notch and beyond the edges are routed to a few of its pins:
# abstract_trial LEF "X Y" WORK_DIR, the block's offset from the trial's grid in um
abstract_trial = BLOCK_LEF=$(abspath $(1)) OFFSET="$(2)" WORK=$(abspath $(3)) openroad -threads $(THREADS) -exit -no_init \
	scripts/abstract_trial.tcl > $(3).log 2>&1
.PHONY: check-views check-views-fails
check-views: $(VIEWS)/$(DESIGN).lef scripts/check_pin_capacitance.py
	@rm -f $(REPORTS)/views_slow.txt $(REPORTS)/views_typical.txt $(REPORTS)/views_fast.txt \
		$(REPORTS)/views_shift_slow.txt $(REPORTS)/views_shift_fast.txt; status=0; \
	$(call abstract_trial,$(VIEWS)/$(DESIGN).lef,0 0,$(REPORTS)/trial_on_grid) || status=1; tail -1 $(REPORTS)/trial_on_grid.log; \
	$(call abstract_trial,$(VIEWS)/$(DESIGN).lef,0.1 0.05,$(REPORTS)/trial_off_grid) || status=1; tail -1 $(REPORTS)/trial_off_grid.log; \
	$(call compare_views,slow,slow_1p08V_125C,$(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib,$(REPORTS)/views_slow.txt) || status=1; \
	$(call compare_views,typical,typ_1p20V_25C,$(VIEWS)/$(DESIGN)_typ_1p20V_25C.lib,$(REPORTS)/views_typical.txt) || status=1; \
	$(call compare_views,fast,fast_1p32V_m40C,$(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib,$(REPORTS)/views_fast.txt) || status=1; \
	$(call compare_views,slow,slow_1p08V_125C,$(VIEWS)/$(DESIGN)_shift_slow_1p08V_125C.lib,$(REPORTS)/views_shift_slow.txt,shift) || status=1; \
	$(call compare_views,fast,fast_1p32V_m40C,$(VIEWS)/$(DESIGN)_shift_fast_1p32V_m40C.lib,$(REPORTS)/views_shift_fast.txt,shift) || status=1; \
	for view in slow,func typical,func fast,func slow,shift fast,shift; do \
		IFS=, read corner mode <<< "$$view"; table=views_$$corner.txt; [ $$mode = shift ] && table=views_shift_$$corner.txt; \
		echo "Timing model against flat timing at $$corner in $$mode mode, ns (make check-views, scripts/compare_views.tcl)"; \
		cat $(REPORTS)/$$table || status=1; echo; \
	done > $(VIEWS)/timing_views.txt; \
	for table in slow typical fast shift_slow shift_fast; do tail -1 $(REPORTS)/views_$$table.txt.log; done; \
	python3 scripts/check_pin_capacitance.py $(VIEW_MODELS) | tee $(REPORTS)/pin_capacitance.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# The same on spoiled inputs, each of which must fail: the slow model timed at the fast corner (on the figures,
# not by a crash), a box abstract whose afe_data[0] pin has moved into the notch, the router's box abstract in the
# trial top, where the notch is blocked, a slow model whose rx_fclk shows 1.2 fF more than afe_data[0], and a fast
# model without its rx_fclk pin
check-views-fails: $(VIEWS)/$(DESIGN).lef scripts/check_pin_capacitance.py
	rm -f $(REPORTS)/views_wrong_corner.txt
	! $(call compare_views,fast,fast_1p32V_m40C,$(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib,$(REPORTS)/views_wrong_corner.txt)
	grep -c FAIL $(REPORTS)/views_wrong_corner.txt
	perl -0pe 'my ($$lane) = /(pin\("afe_data\[0\]"\)\s*\{.*?\n    \})/s; my %lane = $$lane =~ /\n\s*(\w*capacitance) : ([\d.]+);/g; \
		s{(pin\("rx_fclk"\)\s*\{.*?\n    \})}{my $$pin = $$1; $$pin =~ s/(\n\s*(\w*capacitance) : )[\d.]+;/$$1 . sprintf("%.6f", $$lane{$$2} + 0.0012) . ";"/ge; $$pin}se' \
		$(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib > $(BUILD)/spoiled_slow.lib
	! cmp -s $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib $(BUILD)/spoiled_slow.lib
	! python3 scripts/check_pin_capacitance.py $(BUILD)/spoiled_slow.lib $(wordlist 2,3,$(VIEW_MODELS)) > $(REPORTS)/pin_capacitance_spoiled.txt
	grep '^FAIL slow' $(REPORTS)/pin_capacitance_spoiled.txt
	sed 's/pin("rx_fclk")/pin("rx_fclk_removed")/' $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.lib > $(BUILD)/spoiled_fast.lib
	! python3 scripts/check_pin_capacitance.py $(wordlist 1,2,$(VIEW_MODELS)) $(BUILD)/spoiled_fast.lib > $(REPORTS)/pin_capacitance_no_pin.txt
	grep '^FAIL no pin rx_fclk' $(REPORTS)/pin_capacitance_no_pin.txt
	perl -0pe 's/(PIN afe_data\[0\].*?RECT\s+[0-9.]+\s+)([0-9.]+)(\s+[0-9.]+\s+)([0-9.]+)/$$1 . sprintf("%.2f", $$2 - 100) . $$3 . sprintf("%.2f", $$4 - 100)/se' \
		$(VIEWS)/$(DESIGN).box.lef > $(BUILD)/spoiled.box.lef
	! cmp -s $(VIEWS)/$(DESIGN).box.lef $(BUILD)/spoiled.box.lef
	! python3 scripts/lef_outline.py $(BUILD)/spoiled.box.lef $(FINAL).def $(BUILD)/spoiled.lef
	! $(call abstract_trial,$(VIEWS)/$(DESIGN).box.lef,0 0,$(REPORTS)/trial_box)
	grep -E 'No access point|FAIL' $(REPORTS)/trial_box.log

# Own checks of the routed layout that sign-off does not make: utilization and the floorplan rules, the clk_core
# tree at the slow corner, and the AFE window margin of every lane at both corners, written as a table. They time
# the views' parasitics, which count the fill as grounded metal, since sign-off's extraction cannot see the fill.
PARASITICS := $(VIEWS)
SLOW_SPEF := $(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef
FAST_SPEF := $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.spef
ROUTED_DEF := $(abspath $(FINAL).def)
check_clock_tree = ROUTED_DEF=$(abspath $(1)) SPEF=$(abspath $(2)) REPORT=$(abspath $(3)) \
	openroad -threads $(THREADS) -exit -no_init scripts/check_clock_tree.tcl > $(3).log 2>&1
afe_margins = ROUTED_DEF=$(abspath $(1)) SPEF=$(abspath $(2)) CORNER=$(3) ROWS=$(abspath $(4)) \
	openroad -threads $(THREADS) -exit -no_init scripts/afe_margins.tcl > $(4).log 2>&1
# afe_spread ROWS: under each driver at each corner the six lanes' margins must lie within 5 ps of one another on
# each side. Every one of the 12 groups must hold six lanes, so a missing row fails too.
afe_spread = awk '$$1 ~ /^afe_data/ { for (side = 4; side <= 5; side++) { key = $$2 " " $$3 " " ((side == 4) ? "setup" : "hold"); \
	if (!(key in lanes)) order[++groups] = key; lanes[key]++; value = $$side + 0; \
	if (!(key in low) || value < low[key]) low[key] = value; if (!(key in high) || value > high[key]) high[key] = value } } \
	END { bad = groups != 12; if (bad) printf "afe lanes: FAIL, %d driver and side groups, expected 12\n", groups; \
	for (group = 1; group <= groups; group++) { key = order[group]; spread = 1000 * (high[key] - low[key]); \
	verdict = (spread > 5.5) ? " FAIL, over 5 ps" : (lanes[key] != 6) ? " FAIL, " lanes[key] " lanes" : ""; \
	printf "afe lanes: %-27s spread %.0f ps%s\n", key, spread, verdict; if (verdict != "") bad = 1 } exit bad }' $(1)
# They judge the layout that sign-off last read, so they rebuild nothing.
check-routed:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) -a -f $(FAST_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics in $(PARASITICS); run make views first"; exit 1; }
	PLACED_DEF=$(ROUTED_DEF) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_routed.log 2>&1; \
		status=$$?; grep -E '^(FAIL|PASS utilization|check_floorplan)' $(REPORTS)/check_floorplan_routed.log; \
	$(call check_clock_tree,$(FINAL).def,$(SLOW_SPEF),$(REPORTS)/clock_tree.rpt) || status=1; cat $(REPORTS)/clock_tree.rpt; \
	rm -f $(REPORTS)/afe_$(PART)_slow.tsv $(REPORTS)/afe_$(PART)_fast.tsv; \
	$(call afe_margins,$(FINAL).def,$(SLOW_SPEF),slow,$(REPORTS)/afe_$(PART)_slow.tsv) || status=1; \
	$(call afe_margins,$(FINAL).def,$(FAST_SPEF),fast,$(REPORTS)/afe_$(PART)_fast.tsv) || status=1; \
	cat $(REPORTS)/afe_$(PART)_slow.tsv $(REPORTS)/afe_$(PART)_fast.tsv > $(REPORTS)/afe_$(PART).tsv || status=1; \
	$(call afe_spread,$(REPORTS)/afe_$(PART).tsv) > $(REPORTS)/afe_$(PART)_spread.txt || status=1; \
	passed=$$(grep '^afe_data.* PASS$$' $(REPORTS)/afe_$(PART).tsv | awk '{ print $$1, $$2, $$3 }' | sort -u | wc -l); \
	verdict=""; test $$passed -eq 36 || { status=1; verdict=" FAIL, all must"; }; \
	echo "afe rows: $$passed of 36 pass$$verdict" >> $(REPORTS)/afe_$(PART)_spread.txt; \
	mkdir -p $(VIEWS); \
	{ echo "AFE window margin per lane, $(PART) MHz part (period $(CORE_PERIOD) ns), under three AFE drivers, each driving rx_fclk"; \
	  echo "and the six lanes together. Written by make check-routed (scripts/afe_margins.tcl) from the routed layout and"; \
	  echo "the views' parasitics, with the fill counted as grounded metal, one timing session per corner."; \
	  echo; \
	  echo "driver     the AFE's driver cell, with * on the constraints' own. sg13g2_buf_1 and sg13g2_buf_16 are the ends"; \
	  echo "           of the range that the table must hold for."; \
	  echo "slack      worst setup and hold slack in ns over the rising- and falling-edge captures, beyond the 0.2 ns that"; \
	  echo "           the constraints keep."; \
	  echo "shift      slack in ps less the same lane's slack under the constraints' driver at the same corner."; \
	  echo "endpoint   the capture register pin of the worst setup and the worst hold path."; \
	  echo; \
	  echo "A row passes when both slacks are 0 or more and, at either end of the range, both shifts lie within 10 ps."; \
	  echo "A failing row names the rule it breaks. Under each driver at each corner the six lanes must also lie within"; \
	  echo "5 ps of one another on each side (the spread lines at the end). All 36 rows must be present and pass."; \
	  echo; \
	  printf '%-12s %-5s %-14s %15s %17s  %s\n' "" "" "" "slack, ns" "shift, ps" "endpoint"; \
	  printf '%-12s %-5s %-14s %7s %7s %8s %8s  %-37s %-37s %s\n' lane corner driver setup hold setup hold setup hold verdict; \
	  cat $(REPORTS)/afe_$(PART).tsv; echo; cat $(REPORTS)/afe_$(PART)_spread.txt; } > $(VIEWS)/afe_margins_$(PART).txt \
		|| status=1; \
	cat $(VIEWS)/afe_margins_$(PART).txt; cp $(VIEWS)/afe_margins_$(PART).txt signoff/reports/afe_margins_$(PART).txt; \
	exit $$status

# The same checks on spoiled inputs, each of which must fail: a layout grown by a tenth on each side
# (utilization), a read register moved 300 um from its SRAM, the clock wire into one SRAM made 200 times heavier
# (insertion and skew), the read clock wire of bank 0's SRAM made 10 times heavier (its read registers then
# clocked ahead of it), one AFE lane's wire made 300 times heavier (setup at that lane), and the rx_fclk port
# given the 126 fF of 3.0's first tree level (the AFE drivers' range). The 126 fF are added as one lumped
# capacitance at the port rather than by scaling the net, because from 3.1 the port's wire to its input buffer is
# too short to scale to that load. They come on top of the buffer's pin, about 4 fF more.
check-routed-fails:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics in $(PARASITICS); run make views first"; exit 1; }
	python3 scripts/spoil_def.py --grow $(FINAL).def $(BUILD)/grown.def
	! PLACED_DEF=$(abspath $(BUILD)/grown.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl \
		> $(REPORTS)/check_floorplan_grown.log 2>&1
	grep '^FAIL utilization' $(REPORTS)/check_floorplan_grown.log
	python3 scripts/spoil_def.py --read-register $(FINAL).def $(BUILD)/read_register.def
	! PLACED_DEF=$(abspath $(BUILD)/read_register.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl \
		> $(REPORTS)/check_floorplan_read_register.log 2>&1
	grep '^FAIL read_registers' $(REPORTS)/check_floorplan_read_register.log
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(BUILD)/clock_spoiled.spef 200 --pin u_coarse_correlator.history.buffer.macro/A_CLK
	! $(call check_clock_tree,$(FINAL).def,$(BUILD)/clock_spoiled.spef,$(REPORTS)/clock_tree_spoiled.rpt)
	grep '^FAIL' $(REPORTS)/clock_tree_spoiled.rpt
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(BUILD)/offset_spoiled.spef 10 --pin 'u_tx_history.g_bank[0].u_sram.u_macro/B_CLK'
	! $(call check_clock_tree,$(FINAL).def,$(BUILD)/offset_spoiled.spef,$(REPORTS)/clock_tree_offset_spoiled.rpt)
	grep '^FAIL read_clock_offset' $(REPORTS)/clock_tree_offset_spoiled.rpt
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(BUILD)/afe_spoiled.spef 300 --net 'afe_data[2]'
	! $(call afe_margins,$(FINAL).def,$(BUILD)/afe_spoiled.spef,slow,$(REPORTS)/afe_spoiled.tsv)
	grep 'FAIL' $(REPORTS)/afe_spoiled.tsv
	python3 scripts/spoil_spef.py $(SLOW_SPEF) $(BUILD)/fclk_load_spoiled.spef --net rx_fclk --add-cap 126
	! $(call afe_margins,$(FINAL).def,$(BUILD)/fclk_load_spoiled.spef,slow,$(REPORTS)/afe_fclk_load_spoiled.tsv)
	grep 'FAIL.*shift over 10 ps' $(REPORTS)/afe_fclk_load_spoiled.tsv

# The worst setup path of each path class, split as the plan's timing budgets are, and the clk_core endpoints
# by setup slack, at both corners on the views' parasitics with the fill. It is a report: it fails only where a
# class finds no path or a file is missing.
# Each class is set beside release 3.0's slack, from the report of its record run 040's layout
path_classes = BASELINE=signoff/reports/path_classes-040.txt \
	ROUTED_DEF=$(ROUTED_DEF) SPEF=$(abspath $(2)) CORNER=$(1) ROWS=$(abspath $(REPORTS)/path_classes_$(PART)_$(1).txt) \
	openroad -threads $(THREADS) -exit -no_init scripts/path_classes.tcl > $(REPORTS)/path_classes_$(PART)_$(1).log 2>&1 \
	|| { tail -3 $(REPORTS)/path_classes_$(PART)_$(1).log; exit 1; }
path-classes:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) -a -f $(FAST_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics in $(PARASITICS); run make views first"; exit 1; }
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/path_classes_$(PART)_*.txt
	@$(call path_classes,slow,$(SLOW_SPEF))
	@$(call path_classes,fast,$(FAST_SPEF))
	@cat $(REPORTS)/path_classes_$(PART)_slow.txt $(REPORTS)/path_classes_$(PART)_fast.txt

# Hold cells by the mode that needs them and the kind of path they serve, on the routed layout and the views'
# parasitics with the fill: one timing session per mode and corner, then the table
HOLD_CELLS := $(REPORTS)/hold_cells
hold_cells = ROUTED_DEF=$(ROUTED_DEF) SPEF=$(abspath $(2)) CORNER=$(1) MODE=$(3) ROWS=$(abspath $(HOLD_CELLS)/$(3)_$(1).tsv) \
	openroad -threads $(THREADS) -exit -no_init scripts/hold_cells.tcl > $(HOLD_CELLS)/$(3)_$(1).log 2>&1 \
	|| { tail -3 $(HOLD_CELLS)/$(3)_$(1).log; exit 1; }
hold-cells:
	@test -f $(ROUTED_DEF) -a -f $(SLOW_SPEF) -a -f $(FAST_SPEF) || { echo "FAIL: no routed layout or no extracted parasitics in $(PARASITICS); run make views first"; exit 1; }
	@mkdir -p $(HOLD_CELLS) && rm -f $(HOLD_CELLS)/*.tsv $(REPORTS)/hold_cells.txt
	$(call hold_cells,slow,$(SLOW_SPEF),func)
	$(call hold_cells,slow,$(SLOW_SPEF),shift)
	$(call hold_cells,fast,$(FAST_SPEF),func)
	$(call hold_cells,fast,$(FAST_SPEF),shift)
	ROWS="$(foreach session,func_slow shift_slow func_fast shift_fast,$(abspath $(HOLD_CELLS)/$(session).tsv))" \
		TABLE=$(abspath $(REPORTS)/hold_cells.txt) openroad -exit -no_init scripts/hold_cells.tcl

# Setup and hold of both parts at both corners in both modes, timed as sign-off times but on parasitics that count
# the fill. Floating fill loads each net somewhere between no fill and grounded fill, so three sets are timed: the
# views' (every net with grounded fill), and two mixes of those with bare parasitics (no fill, as sign-off
# extracts): the clock nets with fill and the rest bare, which is the worse case for hold, and the reverse, the
# worse for setup. The AFE lanes' margins are timed on both mixes as well. Shift mode does not depend on the
# part's period, so it is timed once.
FILL_TIMING := $(REPORTS)/fill_timing
BARE_SPEFS := $(BUILD)/bare_parasitics
$(BARE_SPEFS)/$(DESIGN)_slow_1p08V_125C.spef: $(FINAL).def scripts/corner_parasitics.tcl
	@mkdir -p $(BARE_SPEFS)
	ROUTED_DEF=$(abspath $(FINAL).def) SPEF_DIR=$(abspath $(BARE_SPEFS)) openroad -threads $(THREADS) -exit -no_init \
		scripts/corner_parasitics.tcl > $(BARE_SPEFS)/extraction.log 2>&1 || { tail -5 $(BARE_SPEFS)/extraction.log; exit 1; }
fill_timing = ROUTED_DEF=$(ROUTED_DEF) SPEF=$(abspath $(2)) CORNER=$(1) MODE=$(3) PART=$(4) CORE_PERIOD=$(6) \
	ROWS=$(5) openroad -threads $(THREADS) -exit -no_init scripts/fill_timing.tcl > $(5).log 2>&1
corner_suffix = $$( [ $(1) = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C )
fill-timing: $(VIEW_SPEFS) $(BARE_SPEFS)/$(DESIGN)_slow_1p08V_125C.spef scripts/mix_spef.py
	@mkdir -p $(FILL_TIMING) && rm -f $(FILL_TIMING)/*.tsv $(FILL_TIMING)/*.spef
	@for corner in slow fast; do suffix=$(call corner_suffix,$$corner); \
		python3 scripts/mix_spef.py $(FINAL).def $(VIEWS)/$(DESIGN)_$$suffix.spef $(BARE_SPEFS)/$(DESIGN)_$$suffix.spef \
			$(FILL_TIMING)/clock_fill_$$corner.spef || exit 1; \
		python3 scripts/mix_spef.py $(FINAL).def $(BARE_SPEFS)/$(DESIGN)_$$suffix.spef $(VIEWS)/$(DESIGN)_$$suffix.spef \
			$(FILL_TIMING)/data_fill_$$corner.spef || exit 1; \
		cp $(VIEWS)/$(DESIGN)_$$suffix.spef $(FILL_TIMING)/fill_$$corner.spef; \
	done
	@status=0; for variant in fill clock_fill data_fill; do ( \
		for session in 135,func 135,shift 115,func; do IFS=, read part mode <<< "$$session"; period=PART_PERIOD_$$part; \
			for corner in slow fast; do row=$(FILL_TIMING)/$${variant}_$${part}_$${mode}_$$corner.tsv; \
				$(call fill_timing,$$corner,$(FILL_TIMING)/$${variant}_$$corner.spef,$$mode,$$part,$$row,$${!period}) \
					|| { echo "$$variant: FAIL"; tail -2 $$row.log; }; \
				sed -i "s/^/$$variant /" $$row; \
		done; done ) & done; wait; \
	for variant in clock_fill data_fill; do for corner in slow fast; do \
		$(call afe_margins,$(FINAL).def,$(FILL_TIMING)/$${variant}_$$corner.spef,$$corner,$(FILL_TIMING)/afe_$${variant}_$$corner.tsv) \
			|| { status=1; echo "afe lanes on $$variant at $$corner: FAIL"; }; \
	done; done; \
	{ echo "Worst setup and hold slack in ns with the fill (make fill-timing, scripts/fill_timing.tcl): fill counts as grounded"; \
	  echo "metal on every net (fill), on the clock nets alone (clock_fill) or on all nets but the clocks (data_fill)."; \
	  echo "Shift mode is the same for both parts. A row passes when no endpoint fails."; \
	  printf '%-10s %-4s %-6s %-5s %7s %7s %5s %5s  %s\n' parasitics part mode corner setup hold fails fails verdict; \
	  for variant in fill clock_fill data_fill; do for session in 135_func 115_func 135_shift; do for corner in slow fast; do \
		cat $(FILL_TIMING)/$${variant}_$${session}_$$corner.tsv | awk '{ printf "%-10s %s", $$1, substr($$0, length($$1) + 2) "\n" }'; \
	  done; done; done; \
	  echo; echo "AFE lanes under the three drivers on the two mixes (scripts/afe_margins.tcl), least slack beyond the 0.2 ns:"; \
	  for variant in clock_fill data_fill; do for corner in slow fast; do \
		awk -v what="$$variant $$corner" '$$1 ~ /^afe_data/ { rows++; if (rows == 1 || $$4 < setup) setup = $$4; \
			if (rows == 1 || $$5 < hold) hold = $$5; if ($$NF != "PASS") bad++ } \
			END { printf "%-17s %2d rows, setup %.3f, hold %.3f%s\n", what, rows, setup, hold, \
			(rows == 18 && !bad) ? "  PASS" : "  FAIL" }' $(FILL_TIMING)/afe_$${variant}_$$corner.tsv; \
	  done; done; } > $(VIEWS)/timing_with_fill.txt || status=1; \
	cat $(VIEWS)/timing_with_fill.txt; \
	test $$(grep -c ' PASS$$' $(VIEWS)/timing_with_fill.txt) -eq 22 || status=1; \
	rm -f $(FILL_TIMING)/*.spef; \
	exit $$status

# The same on spoiled parasitics, which must fail: one AFE lane's wire 300 times heavier at the slow corner
fill-timing-fails: $(VIEW_SPEFS)
	@mkdir -p $(FILL_TIMING)
	python3 scripts/spoil_spef.py $(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef $(BUILD)/fill_timing_spoiled.spef 300 --net 'afe_data[2]'
	! $(call fill_timing,slow,$(BUILD)/fill_timing_spoiled.spef,func,135,$(FILL_TIMING)/spoiled.tsv,$(PART_PERIOD_135))
	grep ' FAIL$$' $(FILL_TIMING)/spoiled.tsv
	rm -f $(BUILD)/fill_timing_spoiled.spef

# The fill stage and the extraction that counts the fill, on spoiled inputs, each of which must fail: the kit's
# rule table with a Metal fill keep-out above the stage's own, and a list of fill shapes on an unknown layer
fill-fails: $(BUILD)/routed.gds $(BUILD)/final.gds
	python3 -c 'import json, sys; table = json.load(open(sys.argv[1])); table["drc_rules"]["MFil_c"] = 0.7; \
		json.dump(table, open(sys.argv[2], "w"))' $(FILL_RULES) $(BUILD)/fill_rules_spoiled.json
	! klayout -zz -r flow/fill.py -rd routed=$(BUILD)/routed.gds -rd out=$(BUILD)/fill_spoiled.gds \
		-rd rules=$(BUILD)/fill_rules_spoiled.json -rd shapes=$(BUILD)/fill_spoiled.tsv > $(REPORTS)/fill_spoiled.log 2>&1
	grep "^fill: 0.42 um is below the kit's MFil_c" $(REPORTS)/fill_spoiled.log
	head -1 $(FILL_SHAPES) | sed 's/^[A-Za-z0-9]*/Metal9/' > $(BUILD)/fill_shapes_spoiled.tsv
	! ROUTED_DEF=$(abspath $(FINAL).def) SPEF_DIR=$(abspath $(BUILD)) FILL_SHAPES=$(abspath $(BUILD)/fill_shapes_spoiled.tsv) \
		openroad -threads $(THREADS) -exit -no_init scripts/corner_parasitics.tcl > $(REPORTS)/fill_shapes_spoiled.log 2>&1
	grep 'fill on unknown layer Metal9' $(REPORTS)/fill_shapes_spoiled.log
	rm -f $(BUILD)/fill_rules_spoiled.json $(BUILD)/fill_spoiled.gds $(BUILD)/fill_spoiled.tsv $(BUILD)/fill_shapes_spoiled.tsv
.PHONY: fill-timing fill-timing-fails fill-fails

# Sign-off from a clean checkout: the layout from synthesis, GDS and views, sign-off of both parts on that one
# layout, and the own checks, those that follow the period for each part. All run, and any failing fails the
# target.
signoff: $(BUILD)/final.gds $(DESIGN_135) signoff/$(DESIGN).power.toml views picture fill-picture
	signoff run $(PART_CONFIG_135) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	signoff run $(PART_CONFIG_115) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(RULES_CONFIG) --only drc -j $(THREADS) --out $(RULES_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory check-routed PART=135 || status=1; \
	$(MAKE) --no-print-directory check-routed PART=115 || status=1; \
	$(MAKE) --no-print-directory path-classes PART=135 || status=1; \
	$(MAKE) --no-print-directory fill-timing || status=1; \
	$(MAKE) --no-print-directory fill-timing-fails || status=1; \
	$(MAKE) --no-print-directory fill-fails || status=1; \
	$(MAKE) --no-print-directory density-report || status=1; \
	$(MAKE) --no-print-directory density-report-fails || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-abstract || status=1; \
	$(MAKE) --no-print-directory spare-reach || status=1; \
	$(MAKE) --no-print-directory spare-reach-fails || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	$(MAKE) --no-print-directory compare-releases || status=1; \
	$(MAKE) --no-print-directory compare-releases-fails || status=1; \
	$(MAKE) --no-print-directory final-equivalence || status=1; \
	$(MAKE) --no-print-directory reset-pulse PART=135 || status=1; \
	$(MAKE) --no-print-directory reset-pulse PART=115 || status=1; \
	$(MAKE) --no-print-directory rx-reset-pulses || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL).v SCAN_NETLIST_STAGE=$(FINAL).def \
		SCAN_REPORT=$(REPORTS)/place.log || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist SCAN_NETLIST=$(FINAL).v SCAN_NETLIST_STAGE=$(FINAL).def || status=1; \
	exit $$status

# Constraints and taps at placement, in both modes
early: $(BUILD)/place.def $(DESIGN_135)
	signoff run $(PART_CONFIG_135) --early $(BUILD)/place.def --out build/signoff-early-135
	signoff run $(PART_CONFIG_115) --early $(BUILD)/place.def --out build/signoff-early

# The last netlist of the flow against the RTL
equivalence: $(BUILD)/place.def
	$(call equivalence,$(BUILD)/equivalence,$(BUILD)/place.v)

# The final netlist against the RTL. The checker's search follows its thread count, so it runs on a fixed four:
# a netlist of release 1.4 left two points undecided after 30 minutes on six threads (run 025).
final-equivalence: $(FINAL).def
	EQUIVALENCE_THREADS=4 $(call equivalence,$(BUILD)/final_equivalence,$(FINAL).v)

# Spare cells on the placed design, whose clock tree is not built yet
spare-reach-placed: $(BUILD)/place.def
	$(MAKE) --no-print-directory spare-reach SPARE_DEF=$(BUILD)/place.def SPARE_FLAGS=--before-tree

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.def
	PLACED_DEF=$(abspath $(BUILD)/place.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log | grep -E '^(check_floorplan|FAIL)'; test $${PIPESTATUS[0]} -eq 0

# The same check on a copy of the placed design with one macro turned by 90 degrees and a cell in the notch:
# it must fail
check-floorplan-fails: $(BUILD)/place.def
	python3 scripts/spoil_def.py $(BUILD)/place.def $(BUILD)/spoiled.def
	! PLACED_DEF=$(abspath $(BUILD)/spoiled.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_spoiled.log 2>&1
	@grep -E '^(FAIL)' $(REPORTS)/check_floorplan_spoiled.log
	@grep -q '^FAIL macro .* orientation' $(REPORTS)/check_floorplan_spoiled.log

signoff-bench:
	signoff run $(PART_CONFIG_115) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# The bench at the 135 MHz part's period; coverage and mutants do not follow the period and run once, above
signoff-bench-135: $(DESIGN_135)
	signoff run $(PART_CONFIG_135) --only lock,design,bench --out build/signoff-bench-135

ci: signoff-bench signoff-bench-135 sram-wrapper sram-wrapper-fails rx-reset-pulses rx-reset-pulses-fails tracker-align-write tracker-align-write-fails history-reads history-reads-fails tracker-unit tracker-unit-fails place spare-reach-placed early check-floorplan check-floorplan-fails equivalence scan-shift scan-shift-fails xcheck xcheck-fails

clean:
	rm -rf $(BUILD)

FORCE:

include tests/checks.mk
include tests/history.mk
include tests/tracker.mk
include eco/eco.mk
include eco/layout.mk
include eco/releases.mk
include tests/rx_reset.mk
include tests/sram_wrapper.mk
include tests/reset_pulse.mk
include tests/spares.mk
