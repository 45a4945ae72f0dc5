# Antenna checks of a merged GDS with the kit's deck and a stricter copy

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
# The stricter deck no longer knows which nets have a diode, so it drops the
# kit's cap on the metal of a whole net with a diode (Ant.e, 20,000 times
# the gate area), which the released top broke on one net. The kit's deck
# therefore runs as well, unchanged, and both must pass.
#
# The allowance is the limit that the kit's rule table gives each category
# and the deck writes into the category's text: 200 times the gate area for
# the metal of a net without a diode (Ant.b), 20 times for its vias (Ant.d),
# and 20,000 and 500 with a diode (Ant.e, Ant.f). A deck writes a marker only
# at or above its limit, so every marker fails the target, and no marker
# between 200 and 220 is allowed to stand. A missing or unreadable result
# database fails it too.
#
# The GDS is summed by content rather than made a prerequisite, so that the
# check never starts a layout run. Each deck works on one thread, and on the
# full top they took 35 and 38 minutes, so run the target in the background
# with make -j 2, which runs the two decks side by side.
$(ANTENNA_REPORTS)/antenna.sum: FORCE
	@test -f $(ANTENNA_GDS) || { echo "antenna strict: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@$(call content_sum,$@,$(ANTENNA_GDS) $(ANTENNA_KIT_DECK) scripts/antenna_deck.py,$(ANTENNA_TOP_CELL))

$(ANTENNA_REPORTS)/strict.drc: $(ANTENNA_REPORTS)/antenna.sum
	python3 scripts/antenna_deck.py --deck $(ANTENNA_KIT_DECK) --out $@

# $(call run_antenna_deck,DECK,NAME)
run_antenna_deck = rm -f $(ANTENNA_REPORTS)/$2.lyrdb; \
  echo "antenna $2: $(ANTENNA_GDS), cell $(ANTENNA_TOP_CELL)"; \
  start=$$(date +%s); \
  $(KLAYOUT) -b -r $1 -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP_CELL) \
    -rd report=$(abspath $(ANTENNA_REPORTS))/$2.lyrdb -rd threads=1 \
    > $(ANTENNA_REPORTS)/$2.log 2>&1 || { tail -5 $(ANTENNA_REPORTS)/$2.log; exit 1; }; \
  echo "antenna $2: the deck ran $$(( $$(date +%s) - start )) s"

$(ANTENNA_REPORTS)/strict.lyrdb: $(ANTENNA_REPORTS)/strict.drc
	@$(call run_antenna_deck,$<,strict)

$(ANTENNA_REPORTS)/kit.lyrdb: $(ANTENNA_REPORTS)/antenna.sum
	@$(call run_antenna_deck,$(ANTENNA_KIT_DECK),kit)

antenna-strict: $(ANTENNA_REPORTS)/strict.lyrdb $(ANTENNA_REPORTS)/kit.lyrdb
	@status=0; \
	for deck in strict kit; do \
	  python3 scripts/antenna_report.py --report $(ANTENNA_REPORTS)/$$deck.lyrdb --top $(ANTENNA_TOP_CELL) \
	    --label "antenna $$deck" --summary $(ANTENNA_REPORTS)/$${deck}_summary.txt || status=1; \
	done; \
	exit $$status
