# Stricter antenna check of a merged GDS

.PHONY: antenna-strict

ANTENNA_GDS      ?= $(TOP_OUT)/$(TOP).gds
ANTENNA_TOP_CELL ?= $(TOP)
ANTENNA_REPORTS  ?= $(BUILD)/reports/antenna_strict
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KLAYOUT          ?= klayout

# The layout tool checks antennas on the slices' abstracts, and the kit's
# deck takes a gate as protected once any diffusion joins its net, even
# where only a higher metal than the gate's own wire reaches it. A net that
# crosses a slice's edge can pass both and still break the rule. The
# stricter deck is derived from the kit's own at run time (no kit file is
# kept here) and counts a diffusion only from the layer at which it joins
# the gate's net.
#
# The allowance is the limit that the kit's rule table gives each category
# and the deck writes into the category's text: a cumulative metal area of
# 200 times the gate area (Ant.b), a cumulative via area of 20 times
# (Ant.d). The deck writes a marker only at or above its limit, so every
# marker fails the target, and no marker between 200 and 220 is allowed to
# stand. A missing or unreadable result database fails it too.
#
# The GDS is summed by content rather than made a prerequisite, so that the
# check never starts a layout run. The deck works on one thread and a full
# top takes the better part of an hour: run it in the background.
$(ANTENNA_REPORTS)/antenna.sum: FORCE
	@test -f $(ANTENNA_GDS) || { echo "antenna strict: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@$(call content_sum,$@,$(ANTENNA_GDS) $(ANTENNA_KIT_DECK) scripts/antenna_deck.py,$(ANTENNA_TOP_CELL))

$(ANTENNA_REPORTS)/antenna.lyrdb: $(ANTENNA_REPORTS)/antenna.sum
	python3 scripts/antenna_deck.py --deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_REPORTS)/antenna_strict.drc
	rm -f $@
	@echo "antenna strict: $(ANTENNA_GDS), cell $(ANTENNA_TOP_CELL)"
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r $(ANTENNA_REPORTS)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP_CELL) -rd report=$(abspath $@) -rd threads=1 \
	  > $(ANTENNA_REPORTS)/antenna.log 2>&1 || { tail -5 $(ANTENNA_REPORTS)/antenna.log; exit 1; }; \
	echo "antenna strict: the deck ran $$(( $$(date +%s) - start )) s"

antenna-strict: $(ANTENNA_REPORTS)/antenna.lyrdb
	python3 scripts/antenna_report.py --report $< --top $(ANTENNA_TOP_CELL) \
	  --summary $(ANTENNA_REPORTS)/antenna_summary.txt
