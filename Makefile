# Sambre-BXID build: synthesis, slice layout, views and checks

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE release signoff signoff-slice signoff-top scan-shift-final pictures synth-slice synth-slice-trial place-slice clock-slice route-slice finish-slice gds-slice abstract-slice \
        equivalence-slice equivalence-slice-rtl equivalence-slice-layout check-floorplan \
        signoff-early-slice ci clean-slice model-tests signoff-function-slice signoff-function-top

THREADS ?= 8
BUILD   := build

# Kit views
KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

CELL_LIB_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ  := typ_1p20V_25C
# The first library sets the units, so the macros' views come last.
LIBS_slow := $(CELL_LIB_slow) $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_slow).lib)
LIBS_fast := $(CELL_LIB_fast) $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_fast).lib)
LIBS_typ  := $(CELL_LIB_typ) $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_typ).lib)

# Extraction rules
# The kit's pattern rules serve every corner. Its corner files made from
# the layout editor's extraction read three to four times the wire
# capacitance at placement, far from what sign-off extracts.
RCX_RULES      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_RULES_slow := $(RCX_RULES)
RCX_RULES_typ  := $(RCX_RULES)
RCX_RULES_fast := $(RCX_RULES)

# Estimates before routing foretell extraction from one rules file for
# every corner of a session, so the slice's stages read a copy of the rules
# with the capacitance scaled as sign-off's slow corner scales it. That is
# the corner of the slice's worst setup, and at fast the larger load reads
# hold about 8 ps tighter than the nominal rules on release 1.4's tree stage
# (estimate_corners_2). The top's estimates take the layers' own values at
# both corners (flow/bxid/setup.tcl).
ESTIMATE_RC_SCALE := 1.12
ESTIMATE_RULES    := $(BUILD)/rules/estimate_slow.rules

$(ESTIMATE_RULES): FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/scale_rules.py --factor $(ESTIMATE_RC_SCALE) $(RCX_RULES) $@.new > /dev/null
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cells that synthesis leaves to the layout flow or never uses. Scan flops
# come in by swap after the floorplan, and the only clock gate is the one
# with a test enable.
CLOCK_GATE_CELL := sg13g2_slgcp_1
SYNTH_DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
                   sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SIGNOFF_SDC_DIR := /opt/signoff

include tools/tools.mk

# Content sums
# A stage is redone when the sum of its inputs changes, never for a date
# alone. $(call content_sum,SUM,FILES,SETTINGS)
content_sum = mkdir -p $(dir $1) && \
  { sha256sum $2 | sed 's/ .*\// /'; echo '$3'; } > $1.new && \
  if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

# Slice RTL and constraints
SLICE_TOP     := bxid_slice
SLICE_RTL     := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC     ?= constraints/bxid_slice_func.sdc
SLICE_KEEP    ?= slice_front seeder fit_lane segment_queue slice_regs
SLICE_PARAMETERS ?=

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SLICE_SYNTH   := $(SYNTH_DIR)/$(SLICE_TOP)
SLICE_NETLIST := $(SLICE_SYNTH)/$(SLICE_TOP).v

$(SLICE_SYNTH).sum: FORCE
	@$(call content_sum,$@,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SLICE_PARAMETERS) $(SLICE_KEEP) $(SYNTH_DONT_USE))

$(SLICE_NETLIST): $(SLICE_SYNTH).sum
	$(call run_synthesis,$(SLICE_SYNTH),$(SLICE_TOP),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_PARAMETERS),$(SLICE_KEEP))
	$(call run_reference,$(SLICE_SYNTH)/reference,$(SLICE_TOP),$(SLICE_RTL),)
	python3 tools/cell_counts.py $(SLICE_SYNTH)

synth-slice: $(SLICE_NETLIST)

# Trial of another lane count, in a folder of its own
FIT_LANES ?= 3
synth-slice-trial:
	$(call run_synthesis,$(SYNTH_DIR)/$(SLICE_TOP)_lanes$(FIT_LANES),$(SLICE_TOP),$(SLICE_RTL),$(SLICE_SDC),FIT_LANES=$(FIT_LANES),$(SLICE_KEEP))
	python3 tools/cell_counts.py $(SYNTH_DIR)/$(SLICE_TOP)_lanes$(FIT_LANES)

# Slice layout through detailed placement
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it for the open tools.
SLICE_OUT    := $(BUILD)/bxid_slice
SLICE_FLOW   := flow/bxid_slice
FLOW_LIB     := $(filter-out flow/lib/abstract.tcl flow/lib/unused_spares.tcl,$(sort $(wildcard flow/lib/*.tcl)))
SLICE_SCRIPT_1_floorplan     := floorplan.tcl
SLICE_SCRIPT_2_macros        := macros.tcl
SLICE_SCRIPT_3_pins          := pins.tcl
SLICE_SCRIPT_4_scan_swap     := scan_swap.tcl
SLICE_SCRIPT_5_grid          := grid.tcl
SLICE_SCRIPT_6_global_place  := global_place.tcl
SLICE_SCRIPT_7_scan_stitch   := scan_stitch.tcl
SLICE_SCRIPT_8_detail_place  := detail_place.tcl
SLICE_SCRIPT_9_clock         := clock.tcl
SLICE_SCRIPT_10_global_route := global_route.tcl
SLICE_SCRIPT_11_detail_route := detail_route.tcl
SLICE_SCRIPT_11_1_eco        := eco.tcl
SLICE_SCRIPT_11_2_eco        := eco.tcl
SLICE_SCRIPT_12_finish       := finish.tcl
# From the clock tree on, hold is repaired, so the fast corner is loaded too.
SLICE_FAST_STAGES := 9_clock 10_global_route 11_detail_route 11_1_eco 11_2_eco 12_finish
SLICE_TREE_STAGES := 10_global_route 11_detail_route 11_1_eco 11_2_eco 12_finish
# The ECO reads the detailed route at sign-off's RC corners.
SLICE_INPUTS_11_1_eco     := scripts/extract_corners.tcl
SLICE_PARASITICS_11_1_eco := $(SLICE_OUT)/route.txt
SLICE_ENV_11_1_eco        := ECO_SPEF=$(SLICE_OUT)/route
# A second round reads the first round's routes at the same corners. The
# first round's hold buffers are routed only after its timing, and on an
# SRAM's data input from a held marker word its estimate read +0.059 ns of
# hold at fast where sign-off read -0.040 ns on the routes
# (slice_eco_1).
SLICE_INPUTS_11_2_eco     := scripts/extract_corners.tcl
SLICE_PARASITICS_11_2_eco := $(SLICE_OUT)/eco1.txt
SLICE_ENV_11_2_eco        := ECO_SPEF=$(SLICE_OUT)/eco1

slice_stage_env = BLOCK=$(SLICE_TOP) FLOW_DIR=$(SLICE_FLOW) OUT_DIR=$(SLICE_OUT) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SRAM_LEFS)' LIBS='$(LIBS_slow)' RCX_RULES=$(ESTIMATE_RULES) SDC=$(SLICE_SDC) SCAN_EN_FREE=1

# The slice's stages always run on the same number of threads, whatever
# THREADS a caller gives, because results differ between thread counts.
SLICE_THREADS := 8
$(SLICE_OUT)/%.odb: override THREADS := $(SLICE_THREADS)

# $(call slice_stage,PREVIOUS,STAGE)
define slice_stage
$(SLICE_OUT)/$2.sum: $(if $1,$(SLICE_OUT)/$1.sum,$(SLICE_NETLIST)) $(ESTIMATE_RULES) FORCE
	@$$(call content_sum,$$@,$(if $1,$(SLICE_OUT)/$1.sum,$(SLICE_NETLIST) $(SLICE_SDC)) \
	  $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/$(SLICE_SCRIPT_$2) $(SLICE_INPUTS_$2) $(ESTIMATE_RULES),$(SLICE_THREADS) $(LIBS_slow) $(if $(filter $2,$(SLICE_FAST_STAGES)),$(LIBS_fast)))

$(SLICE_OUT)/$2.odb: $(SLICE_OUT)/$2.sum $(SLICE_PARASITICS_$2) | $(if $1,$(SLICE_OUT)/$1.odb,$(SLICE_NETLIST))
	$(slice_stage_env) $(if $(filter $2,$(SLICE_FAST_STAGES)),LIBS_FAST='$(LIBS_fast)') $(SLICE_ENV_$2) \
	  $(if $(filter $2,$(SLICE_TREE_STAGES)),CLOCK_TREE_BUILT=1) STAGE=$2 STAGE_SCRIPT=$(SLICE_SCRIPT_$2) \
	  STAGE_INPUT=$(if $1,$(SLICE_OUT)/$1.odb,$(SLICE_NETLIST)) \
	  $$(call run_layout,flow/lib/run_stage.tcl,$(SLICE_OUT)/$2.log)
endef
$(eval $(call slice_stage,,1_floorplan))
$(eval $(call slice_stage,1_floorplan,2_macros))
$(eval $(call slice_stage,2_macros,3_pins))
$(eval $(call slice_stage,3_pins,4_scan_swap))
$(eval $(call slice_stage,4_scan_swap,5_grid))
$(eval $(call slice_stage,5_grid,6_global_place))
$(eval $(call slice_stage,6_global_place,7_scan_stitch))
$(eval $(call slice_stage,7_scan_stitch,8_detail_place))
$(eval $(call slice_stage,8_detail_place,9_clock))
$(eval $(call slice_stage,9_clock,10_global_route))
$(eval $(call slice_stage,10_global_route,11_detail_route))
$(eval $(call slice_stage,11_detail_route,11_1_eco))
$(eval $(call slice_stage,11_1_eco,11_2_eco))
$(eval $(call slice_stage,11_2_eco,12_finish))

# Extraction at sign-off's RC corners
# scripts/extract_corners.tcl runs in openroad, as sign-off's extraction
# does, on a routed DEF, and writes PREFIX_slow.spef, PREFIX_typ.spef and
# PREFIX_fast.spef with PREFIX.txt. The slice's ECO reads the detailed
# route's; views, flat timing and reports read the finished layout's.
RC_CORNERS := slow typ fast
# $(call extract_corners,DEF,LEFS,PREFIX)
extract_corners = DEF=$1 LEFS='$2' RCX_RULES=$(RCX_RULES) OUT=$3 \
  openroad -no_splash -no_init -threads 1 -exit scripts/extract_corners.tcl > $3.log 2>&1 \
  || { tail -5 $3.log; exit 1; }
SLICE_EXTRACT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(SLICE_OUT)/route.txt: $(SLICE_OUT)/11_detail_route.odb scripts/extract_corners.tcl
	$(call extract_corners,$(SLICE_OUT)/11_detail_route.def,$(SLICE_EXTRACT_LEFS),$(SLICE_OUT)/route)

$(SLICE_OUT)/eco1.txt: $(SLICE_OUT)/11_1_eco.odb scripts/extract_corners.tcl
	$(call extract_corners,$(SLICE_OUT)/11_1_eco.def,$(SLICE_EXTRACT_LEFS),$(SLICE_OUT)/eco1)

$(SLICE_OUT)/final.txt: $(SLICE_OUT)/12_finish.odb scripts/extract_corners.tcl
	$(call extract_corners,$(SLICE_OUT)/12_finish.def,$(SLICE_EXTRACT_LEFS),$(SLICE_OUT)/final)

$(foreach corner,$(RC_CORNERS),$(SLICE_OUT)/final_$(corner).spef): $(SLICE_OUT)/final.txt

place-slice: $(SLICE_OUT)/8_detail_place.odb
clock-slice: $(SLICE_OUT)/9_clock.odb
route-slice: $(SLICE_OUT)/11_detail_route.odb
finish-slice: $(SLICE_OUT)/12_finish.odb $(SLICE_OUT)/final.txt

# Timing views and abstract of the slice
# Each corner is written in a session of its own, from constraints without
# the driving cells, which name the slow library. Until the slice is routed,
# the views come from the placed database and are estimates.
ABSTRACT_STAGE ?= 12_finish
ABSTRACT_SPEF   = $(if $(filter 12_finish,$(ABSTRACT_STAGE)),$(SLICE_OUT)/final_$*.spef)
SLICE_CORNERS  := slow typ fast

$(SLICE_OUT)/abstract.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v 'set_driving_cell' $< > $@

$(SLICE_OUT)/views/$(SLICE_TOP)_%.lib: $(SLICE_OUT)/$(ABSTRACT_STAGE).odb $(SLICE_OUT)/abstract.sdc flow/lib/abstract.tcl \
  $(if $(filter 12_finish,$(ABSTRACT_STAGE)),$(SLICE_OUT)/final.txt)
	mkdir -p $(dir $@)
	$(slice_stage_env) LIBS='$(LIBS_$*)' RCX_RULES=$(RCX_RULES_$*) CORNER=$* STAGE_INPUT=$< SDC=$(SLICE_OUT)/abstract.sdc SPEF=$(ABSTRACT_SPEF) \
	  $(call run_layout,flow/lib/abstract.tcl,$(SLICE_OUT)/views/abstract_$*.log)

abstract-slice: $(foreach corner,$(SLICE_CORNERS),$(SLICE_OUT)/views/$(SLICE_TOP)_$(corner).lib)

$(SLICE_OUT)/views/$(SLICE_TOP).lef: $(SLICE_OUT)/views/$(SLICE_TOP)_slow.lib

# GDS of a block: the router's DEF with the cells' and macros' own layouts
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS     := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS     := $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
PYTHON_EXE   ?= python3
# $(call merge_gds,DEF,MACRO_LEFS,MACRO_GDS,OUT)
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $1 --tech $(KLAYOUT_TECH) \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$2) \
  --gds $(CELL_GDS) $(addprefix --gds ,$3) --out $4

$(SLICE_OUT)/$(SLICE_TOP).gds: $(SLICE_OUT)/12_finish.odb scripts/merge_gds.py
	$(call merge_gds,$(SLICE_OUT)/12_finish.def,$(SRAM_LEFS),$(SRAM_GDS),$@) > $(SLICE_OUT)/gds.log 2>&1 \
	  || { tail -5 $(SLICE_OUT)/gds.log; exit 1; }

gds-slice: $(SLICE_OUT)/$(SLICE_TOP).gds

# Equivalence of the placed, stitched netlist with the RTL, in two proofs:
# the RTL against the synthesized netlist, guided by the hints of synthesis,
# then that netlist against the placed one, whose logic timing repair has
# rebuilt in places. Both hold scan_en low, and the second drops the scan
# outputs, which the chains drive and the RTL ties low. The layout's
# netlists leave out the spares that nothing uses, read from the spare map
# written with the same database, and keep any that an ECO has taken.
SLICE_EQUIVALENCE := $(SLICE_OUT)/equivalence

$(SLICE_EQUIVALENCE)/synthesized.v: $(SLICE_NETLIST) tools/equivalence_netlist.tcl flow/lib/unused_spares.tcl
$(SLICE_EQUIVALENCE)/placed.v: $(SLICE_OUT)/8_detail_place.odb tools/equivalence_netlist.tcl flow/lib/unused_spares.tcl
$(SLICE_EQUIVALENCE)/routed.v: $(SLICE_OUT)/12_finish.odb tools/equivalence_netlist.tcl flow/lib/unused_spares.tcl
$(SLICE_EQUIVALENCE)/placed.v: SPARE_MAP = $(wildcard $(SLICE_OUT)/8_detail_place.spares.tsv)
$(SLICE_EQUIVALENCE)/routed.v: SPARE_MAP = $(wildcard $(SLICE_OUT)/final.spares.tsv)
$(SLICE_EQUIVALENCE)/synthesized.v $(SLICE_EQUIVALENCE)/placed.v $(SLICE_EQUIVALENCE)/routed.v:
	mkdir -p $(dir $@)
	$(slice_stage_env) STAGE_INPUT=$< NETLIST=$@ SPARE_MAP='$(SPARE_MAP)' \
	  $(call run_layout,tools/equivalence_netlist.tcl,$(@:.v=.log))

equivalence-slice-rtl: $(SLICE_NETLIST)
	$(call run_equivalence,$(SLICE_EQUIVALENCE)/rtl,$(SLICE_TOP),$(SLICE_SYNTH)/reference,$<,$(SLICE_SYNTH)/stages,scan_en)

equivalence-slice-layout: $(SLICE_EQUIVALENCE)/synthesized.v $(SLICE_EQUIVALENCE)/placed.v
	$(call run_netlist_equivalence,$(SLICE_EQUIVALENCE)/layout,$(SLICE_TOP),$<,$(word 2,$^),scan_en)

# The routed slice against the placed one: the clock tree, hold buffers and
# the repairs after placement. It needs the routed slice, so it runs in the
# full sign-off and not in CI.
equivalence-slice-route: $(SLICE_EQUIVALENCE)/placed.v $(SLICE_EQUIVALENCE)/routed.v
	$(call run_netlist_equivalence,$(SLICE_EQUIVALENCE)/route,$(SLICE_TOP),$<,$(word 2,$^),scan_en)

equivalence-slice: equivalence-slice-rtl equivalence-slice-layout

# Floorplan and scan targets on the placed slice
CHECK_DEF ?= $(SLICE_OUT)/8_detail_place.def
check-floorplan: $(if $(filter $(CHECK_DEF),$(SLICE_OUT)/8_detail_place.def),$(SLICE_OUT)/8_detail_place.odb)
	CHECK_DEF=$(CHECK_DEF) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SRAM_LEFS)' \
	  SETUP=$(SLICE_FLOW)/setup.tcl openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Sign-off's early check of the placed slice: constraints and taps
signoff-early-slice: $(SLICE_OUT)/8_detail_place.odb
	signoff run signoff/$(SLICE_TOP).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early_slice --early $(SLICE_OUT)/8_detail_place.def

# Function checks of the sign-off command, each into a folder of its own
SIGNOFF_THREADS ?= $(THREADS)

model-tests:
	python3 -m pytest -q tests/model

signoff-function-slice:
	signoff run signoff/$(SLICE_TOP).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function_slice --only lock,design,bench,mutants

signoff-function-top:
	signoff run signoff/bxid.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function_top --only lock,design,bench,mutants

# Full sign-off of both levels from the netlists to GDS, then the
# measurements that the sign-off command leaves to the project. Every step
# runs even when one before it fails, and the list of failures closes the
# output. The slice's run goes to build/signoff/bxid_slice, where the top's
# levels check looks for it. The proof of the placed top against its RTL
# and the proofs of each routed level against its placed netlist run here,
# since CI builds neither the top nor the routed slice. The envelope runs
# close it, so that every figure of the README comes out of one run.
SIGNOFF_STEPS = signoff-slice signoff-top equivalence-top equivalence-slice-route equivalence-top-route $(MEASUREMENTS) path-agreement envelope

# SIGNOFF_FLAGS=--record writes each level's main figures to
# runs/signoff.csv, which the release run then holds them to.
SIGNOFF_FLAGS ?=

signoff-slice: gds-slice abstract-slice
	signoff run signoff/$(SLICE_TOP).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(SLICE_TOP) $(SIGNOFF_FLAGS)

signoff-top: gds-top
	signoff run signoff/bxid.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bxid $(SIGNOFF_FLAGS)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "all steps passed"

# Release
# The release run of each level, after make signoff, which leaves the
# slice's report where the top's levels check reads it. Nothing may be
# open, and the main figures must lie within 2% of runs/signoff.csv.
release:
	signoff run signoff/$(SLICE_TOP).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release_$(SLICE_TOP) --release
	signoff run signoff/bxid.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release_bxid --release

# Continuous integration
# Each check runs even when one before it fails, and the count closes the
# output. Included makefiles add their own checks to CI_CHECKS. A check that
# fails while signoff/pending lists it as ci:NAME is a known miss: it is
# printed as open and left out of both counts, never counted as passed.
CI_CHECKS := model-tests signoff-function-slice signoff-function-top \
             check-floorplan equivalence-slice-rtl equivalence-slice-layout signoff-early-slice signoff-early-top

ci: place-slice
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  elif grep -q "^ci:$$check " signoff/pending; then echo "open: $$check, listed in signoff/pending"; \
	  else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-slice:
	rm -rf $(SLICE_OUT) $(SLICE_SYNTH) $(SLICE_SYNTH).sum

# Top level rules
-include flow/bxid/bxid.mk

# Coverage and the four-state reset check
include verify.mk

# Scan shift simulation of the netlists
include tools/scan.mk
CI_CHECKS += scan-shift-slice

# Measurements of the routed levels
scan-shift-final: $(SLICE_OUT)/12_finish.odb
	$(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_NETLIST=$(SLICE_OUT)/final.v
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_SLICE_NETLIST=$(SLICE_OUT)/final.v

MEASUREMENTS := scan-shift-final
-include flow/reports.mk
-include flow/handoff.mk
-include flow/antenna.mk
MEASUREMENTS += flat-timing clock-report layout-figures ir-share rule-spacing scan-crossings spare-report

FORCE:

# Layout pictures: the routed top for the README, drawn from its merged GDS
# so that the four slices show alike with their own layouts (the layout
# tool's picture drew them from the abstract, the mirrored two as solid
# colour), 500 pixels across; the routed slice for the specification's
# floorplan, about 450 pixels across; the top's clock tree for the
# specification, 500 pixels across; and each level's placement with its
# spare islands in red, at the same sizes
picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

pictures: $(SLICE_OUT)/12_finish.odb $(TOP_OUT)/10_finish.odb $(TOP_OUT)/$(TOP).gds
	mkdir -p doc/images
	$(picture_env) MACRO_LEFS='$(SRAM_LEFS)' DEF=$(SLICE_OUT)/12_finish.def UM_PER_PIXEL=3.6 \
	  PNG=doc/images/bxid_slice_routed.png openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/picture_slice.log 2>&1
	$(PYTHON_EXE) scripts/gds_picture.py --gds $(TOP_OUT)/$(TOP).gds --lyp $(LAYER_PROPERTIES) --pixels 500 \
	  --out doc/images/bxid_routed.png > $(BUILD)/picture_top.log 2>&1 || { tail -5 $(BUILD)/picture_top.log; exit 1; }
	$(picture_env) MACRO_LEFS='$(SLICE_LEF)' LIBS='$(CELL_LIB_slow)' DEF=$(TOP_OUT)/10_finish.def PIXELS_ACROSS=500 \
	  PNG=doc/images/bxid_clock_tree.png openroad -no_init -exit scripts/clock_picture.tcl > $(BUILD)/picture_clock.log 2>&1 \
	  || { tail -5 $(BUILD)/picture_clock.log; exit 1; }
	@grep '^clock picture' $(BUILD)/picture_clock.log
	$(picture_env) MACRO_LEFS='$(SRAM_LEFS)' DEF=$(SLICE_OUT)/8_detail_place.def PIXELS_ACROSS=450 \
	  PNG=doc/images/bxid_slice_islands.png openroad -no_init -exit scripts/island_picture.tcl > $(BUILD)/picture_slice_islands.log 2>&1 \
	  || { tail -5 $(BUILD)/picture_slice_islands.log; exit 1; }
	$(picture_env) MACRO_LEFS='$(SLICE_LEF)' DEF=$(TOP_OUT)/5_detail_place.def PIXELS_ACROSS=500 \
	  PNG=doc/images/bxid_islands.png openroad -no_init -exit scripts/island_picture.tcl > $(BUILD)/picture_top_islands.log 2>&1 \
	  || { tail -5 $(BUILD)/picture_top_islands.log; exit 1; }
	@grep -h '^island picture' $(BUILD)/picture_slice_islands.log $(BUILD)/picture_top_islands.log
