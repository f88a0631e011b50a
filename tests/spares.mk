# Reach of the spare cell groups from the logic and to the clock trees, included by the top Makefile

# Limits, as set in the plan's section Spare cells; the composition of a full group is SPARE_GROUP
SPARE_REACH_UM ?= 250
SPARE_CLOCK_REACH_UM ?= 150

# The layout to check; it is read as it lies and nothing is rebuilt
SPARE_DEF ?= $(FINAL).def
SPARE_BUILD = build/spares

# spare_reach DEF REPORT; SPARE_FLAGS=--before-tree on a placed layout, which has no clock tree to reach yet
SPARE_FLAGS ?=
spare_reach = python3 scripts/spare_reach.py $(1) --lefs "$(KIT_LEFS)" --group "$(SPARE_GROUP)" \
	--reach $(SPARE_REACH_UM) --clock-reach $(SPARE_CLOCK_REACH_UM) --report $(2) $(SPARE_FLAGS)
# spoil_spares SPOIL: a spoiled copy of SPARE_DEF in the build folder, which must differ from it
spoil_spares = python3 scripts/spoil_spares.py $(1) $(SPARE_DEF) $(SPARE_BUILD)/$(1).def --lefs "$(KIT_LEFS)" && \
	! cmp -s $(SPARE_DEF) $(SPARE_BUILD)/$(1).def

.PHONY: spare-reach spare-reach-fails spare-reach-lent

spare-reach:
	@test -f $(SPARE_DEF) || { echo "FAIL: no layout at $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/spare_reach.txt
	@$(call spare_reach,$(SPARE_DEF),$(REPORTS)/spare_reach.txt)

# Seven spoiled copies, each of which must fail for its own reason: the groups of the die's right half removed
# (logic reach), the groups in the channels between macro rows removed, so that the channel's logic is near groups
# only across a macro (logic reach, counted round the macros), one group moved into a corner away from the trees
# (clock reach), one spare input taken off its tie and one spare output put on a net of the logic (connections), the
# O21AI of every group in the right half lent to a metal change (logic reach of that kind), and one spare removed
# outright (group composition). A copy with one inverter lent must pass. The copies are removed once all have been
# judged.
SPOILS = right-half across-macro corner open-input driven-output lent-kind vanished
spare-reach-fails: spare-reach-lent
	@test -f $(SPARE_DEF) || { echo "FAIL: no layout at $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARE_BUILD) && rm -f $(SPOILS:%=$(SPARE_BUILD)/%.txt)
	$(call spoil_spares,right-half)
	! $(call spare_reach,$(SPARE_BUILD)/right-half.def,$(SPARE_BUILD)/right-half.txt) > /dev/null
	grep -m 3 '^spare_reach: FAIL logic reach' $(SPARE_BUILD)/right-half.txt
	$(call spoil_spares,across-macro)
	! $(call spare_reach,$(SPARE_BUILD)/across-macro.def,$(SPARE_BUILD)/across-macro.txt) > /dev/null
	grep -m 3 -E '^spare_reach: FAIL logic reach: .* um > $(SPARE_REACH_UM) um round the macros' $(SPARE_BUILD)/across-macro.txt
	$(call spoil_spares,corner)
	! $(call spare_reach,$(SPARE_BUILD)/corner.def,$(SPARE_BUILD)/corner.txt) > /dev/null
	grep '^spare_reach: FAIL clock reach' $(SPARE_BUILD)/corner.txt
	$(call spoil_spares,open-input)
	! $(call spare_reach,$(SPARE_BUILD)/open-input.def,$(SPARE_BUILD)/open-input.txt) > /dev/null
	grep -E '^spare_reach: FAIL connection: spare_\S+ \S+ is open' $(SPARE_BUILD)/open-input.txt
	$(call spoil_spares,driven-output)
	! $(call spare_reach,$(SPARE_BUILD)/driven-output.def,$(SPARE_BUILD)/driven-output.txt) > /dev/null
	grep -E '^spare_reach: FAIL connection: spare_\S+ \S+ drives net' $(SPARE_BUILD)/driven-output.txt
	$(call spoil_spares,lent-kind)
	! $(call spare_reach,$(SPARE_BUILD)/lent-kind.def,$(SPARE_BUILD)/lent-kind.txt) > /dev/null
	grep -m 3 -E '^spare_reach: FAIL logic reach: .*: o21ai [0-9.]+ um > $(SPARE_REACH_UM) um' $(SPARE_BUILD)/lent-kind.txt
	$(call spoil_spares,vanished)
	! $(call spare_reach,$(SPARE_BUILD)/vanished.def,$(SPARE_BUILD)/vanished.txt) > /dev/null
	grep -E '^spare_reach: FAIL group: \S+ lacks 1 ' $(SPARE_BUILD)/vanished.txt
	rm -f $(SPOILS:%=$(SPARE_BUILD)/%.def)
	@echo "spare reach: the seven spoiled layouts failed, each for its own reason, and the lent inverter passed"

# One inverter of a middle group lent, its input on a net of the logic: the group's other inverter still serves
spare-reach-lent:
	@test -f $(SPARE_DEF) || { echo "FAIL: no layout at $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(SPARE_BUILD) && rm -f $(SPARE_BUILD)/lent-inverter.txt
	$(call spoil_spares,lent-inverter)
	$(call spare_reach,$(SPARE_BUILD)/lent-inverter.def,$(SPARE_BUILD)/lent-inverter.txt) > /dev/null
	grep -E '^\S+ +[0-9]+ of [0-9]+ +inv 1$$' $(SPARE_BUILD)/lent-inverter.txt
	grep '^spare_reach: PASS logic reach' $(SPARE_BUILD)/lent-inverter.txt
	rm -f $(SPARE_BUILD)/lent-inverter.def
