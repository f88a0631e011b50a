# Release 1.4 bench for EVENTS.RESTART, included by the top Makefile after eco/eco.mk

RESTART_BUILD = build/restart
RESTART_13 = $(RESTART_BUILD)/release_1.3
RESTART_RUN_LOGS = $(RESTART_13)/signoff/bench

.PHONY: restart-bench restart-bench-fails

# The patched bench on the patched RTL, through sign-off
restart-bench: eco-rtl
	signoff run signoff/dalry_eca_eco.toml --only bench --out build/signoff-restart-bench

# The patched bench on the RTL of release 1.3, which must fail: every run on the ID, and the slips, resets and
# restart runs on RESTART as well. The design file is the ECO's with the sources of rtl/, and the configuration
# the ECO's with that design file.
$(RESTART_13)/design.json: eco/design.json tests/restart.mk $(ECO_RTL_DIR)/.patched
	@mkdir -p $(dir $@)
	python3 -c 'import json, os, sys; design = json.load(open("eco/design.json")); \
		design["files"] = [path.replace("$(ECO_RTL_DIR)/", "rtl/") for path in design["files"]]; \
		missing = [path for path in design["files"] if not path.startswith("rtl/") or not os.path.isfile(path)]; \
		sys.exit("not in rtl/: " + " ".join(missing)) if missing else json.dump(design, open("$@", "w"), indent=2)'

$(RESTART_13)/signoff.toml: signoff/dalry_eca_eco.toml tests/restart.mk $(RESTART_13)/design.json
	sed -e '0,/^name = .*/s//name = "dalry_eca-1.3-restart-bench"/' \
		-e 's|^design = .*|design = "$(RESTART_13)/design.json"|' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 2

restart-bench-fails: $(RESTART_13)/signoff.toml
	@rm -rf $(RESTART_13)/signoff
	@if signoff run $< --only bench --out $(RESTART_13)/signoff > $(RESTART_13)/signoff.log 2>&1; then \
		tail -3 $(RESTART_13)/signoff.log; echo "restart bench: release 1.3 passed the bench"; exit 1; \
	fi
	@grep -E '^FAIL +bench' $(RESTART_13)/signoff.log
	@for log in $(RESTART_RUN_LOGS)/run.*.log; do \
		echo "$$(basename $$log .log):"; \
		grep -m 1 -E '^ERROR .*ID (after reset )?reads' $$log; \
		grep -E '^ERROR .*(RESTART|[Rr]estart|EVENTS [0-9a-f]+, expected set [0-9a-f]*4[0-9a-f])' $$log | grep -v 'ID ' | head -3; \
	done
	@runs=$$(python3 -c 'import json; print(len(json.load(open("$(RESTART_13)/design.json"))["bench"]["plusargs"]))'); \
	logs=$$(ls $(RESTART_RUN_LOGS)/run.*.log | wc -l); \
	test "$$logs" -eq "$$runs" || { echo "restart bench: $$logs run logs for $$runs runs"; exit 1; }; \
	for log in $(RESTART_RUN_LOGS)/run.*.log; do \
		grep -q '^BENCH FAIL (' $$log && grep -q '^ERROR .*ID after reset reads eca10001' $$log \
			|| { echo "restart bench: $$log does not end on BENCH FAIL with the ID of release 1.3"; exit 1; }; \
	done
	@expect() { grep -q -E "^ERROR .*$$2" "$(RESTART_RUN_LOGS)/run.$$1.log" \
		|| { echo "restart bench: no '$$2' in run $$1"; exit 1; }; }; \
	expect test=slips 'rx reset [0-9] in TRACK, restart: EVENTS' && \
	expect test=slips 'slip 20 ps before an edge: EVENTS' && \
	expect test=resets 'rx_rst_n in TRACK: EVENTS' && \
	expect test=registers,then=restart 'ID reads eca10001' && \
	expect test=registers,then=restart 'rx_rst_n of 40 ns in TRACK at rx phase 0/4: EVENTS [0-9a-f]+, expected set' && \
	expect test=registers,then=restart 'rx_rst_n of 1 us in TRACK: EVENTS [0-9a-f]+ in read [0-9]+, RESTART and SLIP differ' && \
	expect test=registers,then=restart 'restart against the clearing write, step [0-9]+: EVENTS' && \
	expect test=registers,then=restart 'EVENTS write of zero to RESTART' && \
	expect test=registers,then=restart 'after apb_rst_n: EVENTS' && \
	expect test=registers,then=restart 'resets together at minimum length [0-9]+, .*a restart expected'
	@echo "restart bench: release 1.3 failed every run on its ID and the slips, resets and restart runs on RESTART"
