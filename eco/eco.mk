# The ECO path: a change to the released function is kept as patches in eco/, applied here to a copy of rtl/ and
# synthesized with the same script and settings, so that rtl/ keeps building the released layout. With no patch
# in eco/, the copy equals rtl/.

ECO_BUILD := $(BUILD)/functional_eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_RTL_DIR)/%)
export ECO_NETLIST := $(abspath $(ECO_BUILD)/synth/synth.v)

# Patched copy of the RTL and the benches, made in a folder of its own so that makes running side by side don't
# patch it twice
ECO_TB_DIR := $(ECO_BUILD)/tb
ECO_TESTS_DIR := $(ECO_BUILD)/tests
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/* tests/rx_reset/*.sv))
$(ECO_BUILD)/rtl.stamp: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(notdir $(ECO_PATCHES)))
$(ECO_RTL_DIR)/.patched: $(ECO_BUILD)/rtl.stamp
	@mkdir -p $(ECO_BUILD)
	copy=$$(mktemp -d $(ECO_BUILD)/copy.XXXXXX) && mkdir -p $$copy/tests && cp -r rtl tb $$copy/ && \
	cp -r tests/rx_reset $$copy/tests/ && \
	for patch in $(abspath $(ECO_PATCHES)); do \
		patch -s -p1 -d $$copy --no-backup-if-mismatch --forward < $$patch || exit 1; done && \
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR) $(ECO_TESTS_DIR) && mv $$copy/rtl $(ECO_RTL_DIR) && mv $$copy/tb $(ECO_TB_DIR) && \
	mv $$copy/tests $(ECO_TESTS_DIR) && rmdir $$copy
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

# The abstract against that of release 3.0 (run 040), the first on the narrow outline. The LEF holds the
# outline, every pin's shape, the pin order and the obstructions, which must be byte-equal. Its pins' antenna
# figures follow the wires inside the block, so a layout built again changes them, and they are left out of the
# comparison, as are the comment lines on fill that release 3.2 added.
ABSTRACT_SHA256 := eco/base_views.sha256
ABSTRACT_OF := the abstract of release 3.0
define check_abstract
	@test -f $(1) || { echo "FAIL: no abstract at $(1)"; exit 1; }
	@test -f $(ABSTRACT_SHA256) || { echo "check-abstract: FAIL, no $(ABSTRACT_SHA256) to compare $(1) with"; exit 1; }
	@if test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(sed -n 1p $(ABSTRACT_SHA256) | cut -d' ' -f1)"; then \
		echo "check-abstract: PASS, $(1) is byte-equal to $(ABSTRACT_OF)"; \
	elif test "$$(grep -v ANTENNA $(1) | grep -v '^  # Fill over the block\|^  # chip adds none\|^  # must cover' | sha256sum | cut -d' ' -f1)" = \
		"$$(sed -n 2p $(ABSTRACT_SHA256) | cut -d' ' -f1)"; then \
		echo "check-abstract: PASS, $(1) equals $(ABSTRACT_OF) in every line but its $$(grep -c ANTENNA $(1)) lines of pin antenna figures and its note on fill, which are not compared"; \
	else echo "check-abstract: FAIL, $(1) differs from $(ABSTRACT_OF) beyond its antenna figures ($(ABSTRACT_SHA256))"; exit 1; fi
endef
check-abstract: $(VIEWS)/$(DESIGN).lef
	$(call check_abstract,$(VIEWS)/$(DESIGN).lef)

# The same on a copy whose rx_rst_n pin has moved by 10 nm: it must fail
check-abstract-fails: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(ECO_BUILD)
	awk '/PIN rx_rst_n/ { pin = 1 } pin && /^ *RECT / && !done { $$2 = $$2 + 0.01; done = 1 } { print }' $< > $(ECO_BUILD)/spoiled.lef
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-abstract-file ABSTRACT=$(ECO_BUILD)/spoiled.lef
check-abstract-file:
	$(call check_abstract,$(ABSTRACT))

.PHONY: check-abstract check-abstract-fails check-abstract-file
