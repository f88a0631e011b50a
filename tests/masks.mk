# Masks of a metal-only ECO: the ECO's GDS against the 1.3 GDS, included by the top Makefile

BASE_GDS ?= $(BUILD)/base.gds
ECO_GDS ?= $(BUILD)/final.gds
# TopVia1, TopMetal1, TopVia2 and TopMetal2 are held whatever this lists; the plan may add Metal4, Via3, Via4, Metal5
HELD_MASKS ?= TopVia1 TopMetal1 TopVia2 TopMetal2
GDS_XOR_REPORT ?= $(REPORTS)/gds_xor.txt
GDS_XOR_THREADS ?= 4
GDS_XOR_BUILD = build/gds_xor

# gds_xor BASE NEW REPORT, with the tool's output in REPORT.log
gds_xor = klayout -b -r scripts/gds_xor.py -rd base=$(1) -rd new=$(2) -rd top=$(DESIGN) -rd held="$(HELD_MASKS)" \
	-rd threads=$(GDS_XOR_THREADS) -rd report=$(3) > $(3).log 2>&1
# spoil_gds NAME LAYER: a copy of ECO_GDS with one box added on LAYER (none: rewritten only)
spoil_gds = klayout -b -r scripts/spoil_gds.py -rd source=$(ECO_GDS) -rd target=$(GDS_XOR_BUILD)/$(1).gds \
	-rd top=$(DESIGN) -rd layer=$(2)

.PHONY: gds-xor gds-xor-fails

# The mask table and the verdict are shown; the run passes only on a PASS line as the report's last
gds-xor:
	@mkdir -p $(dir $(GDS_XOR_REPORT)) && rm -f $(GDS_XOR_REPORT)
	@$(call gds_xor,$(BASE_GDS),$(ECO_GDS),$(GDS_XOR_REPORT)); status=$$?; \
		if [ ! -f $(GDS_XOR_REPORT) ]; then tail -5 $(GDS_XOR_REPORT).log; exit 1; fi; \
		awk '/^mask /{show = 1} show || /^gds_xor:/' $(GDS_XOR_REPORT); \
		[ $$status = 0 ] && tail -1 $(GDS_XOR_REPORT) | grep -q '^gds_xor: PASS'

# Each spoiled copy is compared with ECO_GDS itself, so the one added box is its only difference: a box on Activ
# and one on TopMetal1 must fail for their own mask, and one on Metal2 must pass with Metal2 changed. A copy that
# is only rewritten must pass unchanged, a box on layer 255/0 must fail as unknown to the kit, and a cut-off file
# must fail as unreadable.
gds-xor-fails:
	@test -f $(ECO_GDS) || { echo "FAIL: no ECO GDS at $(ECO_GDS)"; exit 1; }
	@mkdir -p $(GDS_XOR_BUILD) && rm -f $(GDS_XOR_BUILD)/*.txt
	$(call spoil_gds,rewritten,none)
	$(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/rewritten.gds,$(GDS_XOR_BUILD)/rewritten.txt)
	grep -Fx 'gds_xor: PASS no mask changed' $(GDS_XOR_BUILD)/rewritten.txt
	$(call spoil_gds,activ,1/0)
	! $(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/activ.gds,$(GDS_XOR_BUILD)/activ.txt)
	grep -Fx 'gds_xor: FAIL base mask changed: Activ (1)' $(GDS_XOR_BUILD)/activ.txt
	$(call spoil_gds,topmetal1,126/0)
	! $(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/topmetal1.gds,$(GDS_XOR_BUILD)/topmetal1.txt)
	grep -Fx 'gds_xor: FAIL held mask changed: TopMetal1 (1)' $(GDS_XOR_BUILD)/topmetal1.txt
	$(call spoil_gds,metal2,10/0)
	$(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/metal2.gds,$(GDS_XOR_BUILD)/metal2.txt)
	grep -Fx 'gds_xor: PASS changed masks: Metal2 (1)' $(GDS_XOR_BUILD)/metal2.txt
	$(call spoil_gds,unknown,255/0)
	! $(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/unknown.gds,$(GDS_XOR_BUILD)/unknown.txt)
	grep -Fx "gds_xor: FAIL layer not in the kit's table: 255/0" $(GDS_XOR_BUILD)/unknown.txt
	head -c 1000000 $(ECO_GDS) > $(GDS_XOR_BUILD)/cut.gds
	! $(call gds_xor,$(ECO_GDS),$(GDS_XOR_BUILD)/cut.gds,$(GDS_XOR_BUILD)/cut.txt)
	grep '^gds_xor: FAIL cannot read new ' $(GDS_XOR_BUILD)/cut.txt
	rm -f $(GDS_XOR_BUILD)/*.gds
	@echo "gds xor: Activ, TopMetal1, 255/0 and the cut-off file failed, each for its own reason;" \
		"Metal2 passed as changed and the rewritten copy as unchanged"
