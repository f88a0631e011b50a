# The new release's layout against release 3.4's: the outline, the ports' names, pin layers, shapes and places,
# the macros and the grid must stay, and every cell added, removed, moved or resized is counted. Release 3.5
# changes the functional constraints alone, so every stage's file is held to 3.4's and rtl/ and tb/ may not
# differ from 3.4's at all.
PREVIOUS_RELEASE := 3.4
PREVIOUS_COMMIT := 8d15775
PREVIOUS_TARGET := eco
COMPARE_MODE := 1
PREVIOUS := build/release-$(PREVIOUS_RELEASE)
PREVIOUS_DEF := $(PREVIOUS)/build/$(DESIGN)/eco.def
PREVIOUS_SHA256 := eco/release-$(PREVIOUS_RELEASE).sha256
UNCHANGED_STAGES := place.def cts.def route.def clock_input.def eco.def
RELEASE_CHANGES :=

# The previous release from its own commit in a checkout of its own. Its router repeats the layout byte for byte
# only at six threads, so THREADS does not apply. The inner make is a plain make with this make's flags and
# variables kept from it, so that make -n builds nothing and no variable set here reaches the old flow.
define previous_hash_ok
test -f $(PREVIOUS_DEF) && test "$$(sha256sum < $(PREVIOUS_DEF) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(PREVIOUS_SHA256))"
endef
previous-release:
	@if $(previous_hash_ok); then echo "previous-release: $(PREVIOUS_DEF) is the layout of release $(PREVIOUS_RELEASE)"; exit 0; fi; \
	git cat-file -e $(PREVIOUS_COMMIT)^{commit} 2>/dev/null || { echo "FAIL: commit $(PREVIOUS_COMMIT) of release $(PREVIOUS_RELEASE) is not in this clone"; exit 1; }; \
	rm -rf $(PREVIOUS)/src && mkdir -p $(PREVIOUS)/src $(PREVIOUS)/build && \
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS)/src && ln -s ../build $(PREVIOUS)/src/build || exit 1; \
	echo "previous-release: building release $(PREVIOUS_RELEASE) from $(PREVIOUS_COMMIT) in $(PREVIOUS)/src (log in $(PREVIOUS)/build.log)"; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(PREVIOUS)/src $(PREVIOUS_TARGET) THREADS=6 > $(PREVIOUS)/build.log 2>&1 \
		|| { tail -20 $(PREVIOUS)/build.log; exit 1; }; \
	if $(previous_hash_ok); then echo "previous-release: $(PREVIOUS_DEF) is the layout of release $(PREVIOUS_RELEASE)"; \
	else echo "FAIL: $(PREVIOUS_DEF) is not the layout of release $(PREVIOUS_RELEASE) ($(PREVIOUS_SHA256))"; exit 1; fi

# same_stages FOLDER: the files of the stages ahead of the change in FOLDER against the previous release's
same_stages = for stage in $(UNCHANGED_STAGES); do \
		test -f $(1)/$$stage -a -f $(dir $(PREVIOUS_DEF))$$stage || { echo "FAIL: no $$stage in $(1) or $(dir $(PREVIOUS_DEF))"; exit 1; }; \
		cmp -s $(1)/$$stage $(dir $(PREVIOUS_DEF))$$stage || { echo "FAIL: $(1)/$$stage differs from release $(PREVIOUS_RELEASE)'s"; exit 1; }; \
	done; echo "compare-releases: $(or $(UNCHANGED_STAGES),no stage's file) in $(1) held equal to release $(PREVIOUS_RELEASE)'s"

# source_changes FILES: the files of rtl/ and tb/ that differ from the previous release's commit must be FILES
source_changes = changed="$$(git diff --name-only $(PREVIOUS_COMMIT) -- rtl tb | sort | paste -sd ' ')"; \
	expected="$$(echo $(1) | tr ' ' '\n' | sort | paste -sd ' ')"; \
	if test "$$changed" = "$$expected"; then \
		echo "compare-releases: rtl/ and tb/ differ from release $(PREVIOUS_RELEASE) (commit $(PREVIOUS_COMMIT)) in $${changed:-no file} alone; make final-equivalence proves the netlist against rtl/"; \
	else echo "FAIL: rtl/ and tb/ differ from release $(PREVIOUS_RELEASE) (commit $(PREVIOUS_COMMIT)) in $${changed:-no file}, expected $${expected:-none}"; exit 1; fi

# Whatever FINAL names is the new release
compare-releases: previous-release $(FINAL).def $(BUILD)/final.gds
	@mkdir -p $(REPORTS)
	@git cat-file -e $(PREVIOUS_COMMIT)^{commit} 2>/dev/null || { echo "FAIL: commit $(PREVIOUS_COMMIT) is not in this clone"; exit 1; }
	@$(call source_changes,$(RELEASE_CHANGES))
	@$(call same_stages,$(BUILD))
	$(call compare_layouts,$(PREVIOUS_DEF),$(FINAL).def,$(REPORTS)/compare_releases.txt,$(COMPARE_MODE)) \
		|| { tail -3 $(REPORTS)/compare_releases.txt.log; grep '^FAIL' $(REPORTS)/compare_releases.txt; exit 1; }
	@cat $(REPORTS)/compare_releases.txt
	@$(call fill_added,$(FILL_SHAPES))

# fill_added SHAPES: the fill that the fill stage added, per layer, from its list of shapes in um
fill_added = test -s $(1) || { echo "FAIL: no list of fill shapes at $(1)"; exit 1; }; \
	awk -F '\t' 'NF != 5 { print "FAIL: unparsed fill shape: " $$0; bad = 1; next } \
		{ if (!($$1 in shapes)) order[++layers] = $$1; shapes[$$1]++; area[$$1] += ($$4 - $$2) * ($$5 - $$3) } \
		END { for (layer = 1; layer <= layers; layer++) printf "compare-releases: fill added on %-9s %8d shapes, %10.0f um2\n", \
			order[layer], shapes[order[layer]], area[order[layer]]; exit bad || layers == 0 }' $(1)

# The same on spoiled inputs, each of which must fail: two copies of the new layout, one with the first signal
# pin's shape twice as wide and one with the two lowest pins of the right edge swapped; the source check with
# the last file of RELEASE_CHANGES left out, or with the top's RTL listed where no file is; and, where stages
# are held, their files with one byte changed in the last of them
SPOILED_CHANGES := $(if $(RELEASE_CHANGES),$(filter-out $(lastword $(RELEASE_CHANGES)),$(RELEASE_CHANGES)),rtl/$(DESIGN).sv)
compare-releases-fails: previous-release $(FINAL).def
	@mkdir -p $(REPORTS)
	python3 scripts/spoil_def.py --widen-pin $(FINAL).def $(BUILD)/release_spoiled_pin.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_pin.def,$(REPORTS)/compare_releases_spoiled_pin.txt,$(COMPARE_MODE))
	grep '^FAIL pins: ' $(REPORTS)/compare_releases_spoiled_pin.txt
	python3 scripts/spoil_def.py --swap-pins $(FINAL).def $(BUILD)/release_spoiled_order.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_order.def,$(REPORTS)/compare_releases_spoiled_order.txt,$(COMPARE_MODE))
	grep '^FAIL pins' $(REPORTS)/compare_releases_spoiled_order.txt
	rm -f $(BUILD)/release_spoiled_pin.def $(BUILD)/release_spoiled_order.def
	! ( $(call source_changes,$(SPOILED_CHANGES)) ) > $(REPORTS)/compare_releases_spoiled_sources.txt
	grep '^FAIL: rtl/ and tb/ differ' $(REPORTS)/compare_releases_spoiled_sources.txt
ifneq ($(UNCHANGED_STAGES),)
	rm -rf $(BUILD)/release_spoiled_stages && mkdir -p $(BUILD)/release_spoiled_stages
	for stage in $(UNCHANGED_STAGES); do cp $(BUILD)/$$stage $(BUILD)/release_spoiled_stages/; done
	sed -i '0,/^DIEAREA/s/^DIEAREA/DIEAREA /' $(BUILD)/release_spoiled_stages/$(lastword $(UNCHANGED_STAGES))
	! ( $(call same_stages,$(BUILD)/release_spoiled_stages) ) > $(REPORTS)/compare_releases_spoiled_stages.txt
	grep '^FAIL: .*$(lastword $(UNCHANGED_STAGES)) differs' $(REPORTS)/compare_releases_spoiled_stages.txt
	rm -rf $(BUILD)/release_spoiled_stages
endif

# Each unit's centroid and wire length against the previous release's layout, at placement
placement-report: previous-release $(BUILD)/place.def
	@mkdir -p $(REPORTS)
	python3 scripts/placement_report.py --lefs "$(KIT_LEFS)" --base $(patsubst %/eco.def,%/place.def,$(PREVIOUS_DEF)) \
		--new $(BUILD)/place.def --out $(REPORTS)/placement_report.txt

.PHONY: previous-release compare-releases compare-releases-fails placement-report

# What the clock input stage moved: the figures of scripts/clock_input_report.tcl on release 3.0's layout and on
# this one, both on parasitics extracted as for the views, side by side. The crossings' rows count the bound.
PREVIOUS_SPEFS := $(PREVIOUS)/parasitics
CLOCK_INPUT_REPORT := $(REPORTS)/clock_input_report
clock_input_rows = ROUTED_DEF=$(abspath $(1)) SPEF=$(abspath $(2)) CORNER=$(3) MODE=$(4) ROWS=$(abspath $(5)) \
	openroad -threads $(THREADS) -exit -no_init scripts/clock_input_report.tcl > $(5).log 2>&1 || { tail -3 $(5).log; exit 1; }
clock-input-report: previous-release $(VIEW_SPEFS)
	@mkdir -p $(PREVIOUS_SPEFS) $(CLOCK_INPUT_REPORT)
	@test -f $(PREVIOUS_SPEFS)/$(DESIGN)_fast_1p32V_m40C.spef || { ROUTED_DEF=$(abspath $(PREVIOUS_DEF)) \
		SPEF_DIR=$(abspath $(PREVIOUS_SPEFS)) openroad -threads $(THREADS) -exit -no_init scripts/corner_parasitics.tcl \
		> $(PREVIOUS_SPEFS)/extraction.log 2>&1 || { tail -5 $(PREVIOUS_SPEFS)/extraction.log; exit 1; }; }
	@rm -f $(CLOCK_INPUT_REPORT)/*.rows
	@for corner in slow fast; do spef=$(DESIGN)_$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
		for mode in func shift; do \
			$(call clock_input_rows,$(PREVIOUS_DEF),$(PREVIOUS_SPEFS)/$$spef,$$corner,$$mode,$(CLOCK_INPUT_REPORT)/previous_$${corner}_$$mode.rows); \
			$(call clock_input_rows,$(FINAL).def,$(VIEWS)/$$spef,$$corner,$$mode,$(CLOCK_INPUT_REPORT)/new_$${corner}_$$mode.rows); \
		done; done
	@{ echo "What the clock input moved: release $(PREVIOUS_RELEASE) (commit $(PREVIOUS_COMMIT)) against this layout, $(PART) MHz part, on"; \
	   echo "parasitics extracted as for the views (make clock-input-report, scripts/clock_input_report.tcl)"; \
	   printf '%-5s %-5s %-62s %9s %9s %8s\n' corner mode figure $(PREVIOUS_RELEASE) new change; \
	   cat $(CLOCK_INPUT_REPORT)/previous_*.rows > $(CLOCK_INPUT_REPORT)/previous.all; \
	   cat $(CLOCK_INPUT_REPORT)/new_*.rows | awk -F '\t' 'FNR == NR { if (NF != 4) { print "FAIL: unparsed row " $$0; next } \
		old[$$1 FS $$2 FS $$3] = $$4; next } \
		NF != 4 { print "FAIL: unparsed row " $$0; next } \
		{ key = $$1 FS $$2 FS $$3; line = sprintf("%-5s %-5s %-62s", $$1, $$2, $$3); \
		  if (!(key in old)) { print "FAIL: no $(PREVIOUS_RELEASE) figure for " $$3 " (" $$1 ", " $$2 ")"; next } \
		  if (old[key] == "none" || $$4 == "none") { printf "%s %9s %9s\n", line, old[key], $$4; next } \
		  printf "%s %9.3f %9.3f %+8.3f\n", line, old[key], $$4, $$4 - old[key] }' $(CLOCK_INPUT_REPORT)/previous.all -; \
	} > $(REPORTS)/clock_input_report.txt
	@cat $(REPORTS)/clock_input_report.txt
	@! grep -q '^FAIL' $(REPORTS)/clock_input_report.txt
.PHONY: clock-input-report
