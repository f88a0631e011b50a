# The new release's layout against release 1.4's, for a release laid out again from synthesis: what moved, was
# resized, added or removed is counted, and the outline, pins, macros and power grid must stay as they were.

PREVIOUS := build/release-1.4
PREVIOUS_COMMIT := ee9616c
PREVIOUS_DEF := $(PREVIOUS)/build/$(DESIGN)/metal_eco/final.def
PREVIOUS_SHA256 := eco/release-1.4.sha256

# Release 1.4 from its own commit in a checkout of its own. Its router repeats the layout byte for byte only at
# six threads, so THREADS does not apply. The inner make is a plain make with this make's flags and variables
# kept from it, so that make -n builds nothing and no variable set here reaches the old flow.
define previous_hash_ok
test -f $(PREVIOUS_DEF) && test "$$(sha256sum < $(PREVIOUS_DEF) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(PREVIOUS_SHA256))"
endef
previous-release:
	@if $(previous_hash_ok); then echo "previous-release: $(PREVIOUS_DEF) is the layout of release 1.4"; exit 0; fi; \
	git cat-file -e $(PREVIOUS_COMMIT)^{commit} 2>/dev/null || { echo "FAIL: commit $(PREVIOUS_COMMIT) of release 1.4 is not in this clone"; exit 1; }; \
	rm -rf $(PREVIOUS)/src && mkdir -p $(PREVIOUS)/src $(PREVIOUS)/build && \
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS)/src && ln -s ../build $(PREVIOUS)/src/build || exit 1; \
	echo "previous-release: building release 1.4 from $(PREVIOUS_COMMIT) in $(PREVIOUS)/src (log in $(PREVIOUS)/build.log)"; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(PREVIOUS)/src metal-eco THREADS=6 > $(PREVIOUS)/build.log 2>&1 \
		|| { tail -20 $(PREVIOUS)/build.log; exit 1; }; \
	if $(previous_hash_ok); then echo "previous-release: $(PREVIOUS_DEF) is the layout of release 1.4"; \
	else echo "FAIL: $(PREVIOUS_DEF) is not the layout of release 1.4 ($(PREVIOUS_SHA256))"; exit 1; fi

# Whatever FINAL names is the new release
compare-releases: previous-release $(FINAL).def
	@mkdir -p $(REPORTS)
	$(call compare_layouts,$(PREVIOUS_DEF),$(FINAL).def,$(REPORTS)/compare_releases.txt,release) \
		|| { tail -3 $(REPORTS)/compare_releases.txt.log; grep '^FAIL' $(REPORTS)/compare_releases.txt; exit 1; }
	@sed '/^compare_layouts: [PF]A/q' $(REPORTS)/compare_releases.txt

# The same on two spoiled copies of the new layout, each of which must fail: the first signal pin moved up by
# half a micron, and the die area a micron wider
compare-releases-fails: previous-release $(FINAL).def
	@mkdir -p $(REPORTS)
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } /^ *- / { signal = /USE SIGNAL/ } \
		pins && signal && !done && /(PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
		sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 500 " )"); done = 1 } { print }' \
		$(FINAL).def > $(BUILD)/release_spoiled_pin.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_pin.def,$(REPORTS)/compare_releases_spoiled_pin.txt,release)
	grep '^FAIL pins' $(REPORTS)/compare_releases_spoiled_pin.txt
	awk '/^DIEAREA/ && !done { $$(NF - 3) += 1000; $$(NF - 7) += 1000; done = 1 } { print }' $(FINAL).def > $(BUILD)/release_spoiled_die.def
	! $(call compare_layouts,$(PREVIOUS_DEF),$(BUILD)/release_spoiled_die.def,$(REPORTS)/compare_releases_spoiled_die.txt,release)
	grep '^FAIL outline' $(REPORTS)/compare_releases_spoiled_die.txt
	rm -f $(BUILD)/release_spoiled_pin.def $(BUILD)/release_spoiled_die.def

.PHONY: previous-release compare-releases compare-releases-fails
