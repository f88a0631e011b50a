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

# Sources in design.json's order, else packages first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
endif

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/libraries.tcl flow/scan.tcl

# Variables that every layout stage reads
export DESIGN_NAME := $(DESIGN)
export THREADS
export RESULTS := $(abspath $(BUILD))
export REPORTS := $(abspath $(REPORTS))
export FUNC_SDC := $(abspath $(FUNC_SDC))
export NETLIST := $(abspath $(BUILD)/synth/synth.v)
export RTL_FILES
export LANES
export DESIGN
export SYNTH_DIR := $(abspath $(BUILD)/synth)

# stamp FILES, SETTINGS: rewrite $@ only when the hash of the files' content and the settings changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: all synth floorplan pdn place early eqcheck check-floorplan check-floorplan-fails ci signoff-bench clean FORCE
all: place

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) $(SYNTHESIS_VERSION))
$(BUILD)/synth/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth $(REPORTS)
	$(call synthesize,$(BUILD)/synth,$(abspath $(FUNC_SDC)),$(RTL_FILES)) > $(REPORTS)/synth.log 2>&1 || { tail -20 $(REPORTS)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(REPORTS)/synth.log || true
synth: $(BUILD)/synth/synth.v

# Floorplan, scan flops and pins
$(BUILD)/floorplan.stamp: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$(BUILD)/synth/synth.v $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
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
	$(call stamp,$(BUILD)/pdn.odb $(FUNC_SDC) flow/place.tcl $(FLOW_COMMON),$(ROUTER_VERSION))
$(BUILD)/place.def: $(BUILD)/place.stamp
	$(call layout,place) > $(REPORTS)/place.log 2>&1 || { tail -20 $(REPORTS)/place.log; exit 1; }
	@grep -E '^(wns|tns|worst slack|Design area|scan:)' $(REPORTS)/place.log
place: $(BUILD)/place.def

# Constraints and taps at placement, in both modes
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# The last netlist of the flow against the RTL
eqcheck: $(BUILD)/place.def
	$(call equivalence,$(BUILD)/eqcheck,$(BUILD)/place.v)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place.def
	PLACED_DEF=$(abspath $(BUILD)/place.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log | grep -E '^(check_floorplan|FAIL)'; test $${PIPESTATUS[0]} -eq 0

# The same check on a copy of the placed design with one macro turned by 90 degrees and a cell in the notch:
# it must fail
check-floorplan-fails: $(BUILD)/place.def
	python3 scripts/spoil_def.py $(BUILD)/place.def $(BUILD)/spoiled.def
	! PLACED_DEF=$(abspath $(BUILD)/spoiled.def) openroad -threads $(THREADS) -exit -no_init scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_spoiled.log 2>&1
	@grep -E '^(FAIL)' $(REPORTS)/check_floorplan_spoiled.log

signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

ci: signoff-bench place early check-floorplan check-floorplan-fails eqcheck

clean:
	rm -rf $(BUILD)

FORCE:
