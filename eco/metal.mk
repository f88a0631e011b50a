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
