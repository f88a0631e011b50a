# The new release's layout against release 2.0's, the last on the wide outline: what moved, was resized, added
# or removed is counted; the port names, pin layers and shapes and the order along each edge must stay, while the
# outline, pin places, macro places and grid are listed as changed by design.
PREVIOUS_RELEASE := 2.0
PREVIOUS_COMMIT := edaf0e4
PREVIOUS_TARGET := eco
PREVIOUS_DEF := build/release-2.0/build/$(DESIGN)/eco.def
COMPARE_MODE := outline
PREVIOUS := build/release-$(PREVIOUS_RELEASE)
PREVIOUS_SHA256 := eco/release-$(PREVIOUS_RELEASE).sha256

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

# Whatever FINAL names is the new release
compare-releases: previous-release $(FINAL).def
	@mkdir -p $(REPORTS)
	@git diff --quiet $(PREVIOUS_COMMIT) -- rtl tb \
		|| { echo "FAIL: rtl/ or tb/ differ from release $(PREVIOUS_RELEASE) (commit $(PREVIOUS_COMMIT))"; exit 1; }
	@echo "compare-releases: rtl/ and tb/ equal those of release $(PREVIOUS_RELEASE) (commit $(PREVIOUS_COMMIT)); make final-equivalence proves the netlist against rtl/"
	$(call compare_layouts,$(PREVIOUS_DEF),$(FINAL).def,$(REPORTS)/compare_releases.txt,$(COMPARE_MODE)) \
		|| { tail -3 $(REPORTS)/compare_releases.txt.log; grep '^FAIL' $(REPORTS)/compare_releases.txt; exit 1; }
	@sed '/^compare_layouts: [PF]A/q' $(REPORTS)/compare_releases.txt

# The same on two spoiled copies of the new layout, each of which must fail: the first signal pin's shape twice
# as wide, and the two lowest pins of the right edge swapped
compare-releases-fails: previous-release $(FINAL).def
	@mkdir -p $(REPORTS)
	python3 scripts/spoil_def.py --widen-pin $(FINAL).def $(BUILD)/release_spoiled_pin.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_pin.def,$(REPORTS)/compare_releases_spoiled_pin.txt,$(COMPARE_MODE))
	grep '^FAIL pins: .* changed its direction, layer or shape' $(REPORTS)/compare_releases_spoiled_pin.txt
	python3 scripts/spoil_def.py --swap-pins $(FINAL).def $(BUILD)/release_spoiled_order.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_order.def,$(REPORTS)/compare_releases_spoiled_order.txt,$(COMPARE_MODE))
	grep '^FAIL pins: order along the right edge' $(REPORTS)/compare_releases_spoiled_order.txt
	rm -f $(BUILD)/release_spoiled_pin.def $(BUILD)/release_spoiled_order.def

# Each unit's centroid and wire length against the previous release's layout, at placement
placement-report: previous-release $(BUILD)/place.def
	@mkdir -p $(REPORTS)
	python3 scripts/placement_report.py --lefs "$(KIT_LEFS)" --base $(patsubst %/eco.def,%/place.def,$(PREVIOUS_DEF)) \
		--new $(BUILD)/place.def --out $(REPORTS)/placement_report.txt

.PHONY: previous-release compare-releases compare-releases-fails placement-report
