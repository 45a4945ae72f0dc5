# Measurements of both levels that sign-off leaves to the project

.PHONY: flat-timing clock-report layout-figures ir-share

REPORTS        := $(BUILD)/reports
REPORT_THREADS ?= 4
REPORT_CORNERS := slow fast
REPORT_MODES   := func shift capture

# The sessions read large netlists, so they take their own thread count.
flat-timing clock-report layout-figures ir-share: THREADS = $(REPORT_THREADS)

# Inputs
# By default the final stage of each level, with its extracted SPEF. With
# PARASITICS=estimate the placed databases stand in, with parasitics
# estimated from the placement, and every report says so.
PARASITICS ?= extracted

ifeq ($(PARASITICS),estimate)
SLICE_LAYOUT ?= $(SLICE_OUT)/8_detail_place.odb
TOP_LAYOUT   ?= $(TOP_OUT)/5_detail_place.odb
else ifeq ($(PARASITICS),extracted)
SLICE_LAYOUT ?= $(SLICE_OUT)/12_finish.odb
TOP_LAYOUT   ?= $(TOP_OUT)/10_finish.odb
else
$(error PARASITICS is $(PARASITICS), not extracted or estimate)
endif

# Estimated parasitics, one session per level, which also writes the
# netlist that matches them. Placement is cheap to estimate again, so they
# are redone on every call. A level can still be given its extracted
# netlist and SPEF on the command line, and is then not estimated.
ESTIMATE := $(REPORTS)/estimate
ESTIMATE_SLICE := $(ESTIMATE)/$(SLICE_TOP).v $(foreach corner,$(REPORT_CORNERS),$(ESTIMATE)/$(SLICE_TOP)_$(corner).spef)
ESTIMATE_TOP   := $(ESTIMATE)/$(TOP).v $(foreach corner,$(REPORT_CORNERS),$(ESTIMATE)/$(TOP)_$(corner).spef)

ifeq ($(PARASITICS),estimate)
FLAT_SLICE_NETLIST ?= $(ESTIMATE)/$(SLICE_TOP).v
FLAT_TOP_NETLIST   ?= $(ESTIMATE)/$(TOP).v
$(foreach corner,$(REPORT_CORNERS),$(eval FLAT_SLICE_SPEF_$(corner) ?= $(ESTIMATE)/$(SLICE_TOP)_$(corner).spef))
$(foreach corner,$(REPORT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $(ESTIMATE)/$(TOP)_$(corner).spef))
else
FLAT_SLICE_NETLIST ?= $(SLICE_OUT)/final.v
FLAT_TOP_NETLIST   ?= $(TOP_OUT)/final.v
# Each corner reads its own level's extraction at sign-off's RC corner:
# capacitance times 1.12 at slow and 0.88 at fast.
$(foreach corner,$(REPORT_CORNERS),$(eval FLAT_SLICE_SPEF_$(corner) ?= $(SLICE_OUT)/final_$(corner).spef))
$(foreach corner,$(REPORT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= $(TOP_OUT)/final_$(corner).spef))
endif
FLAT_INPUTS := $(filter $(ESTIMATE_SLICE) $(ESTIMATE_TOP) $(SLICE_OUT)/final_%.spef $(TOP_OUT)/final_%.spef,\
  $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(REPORT_CORNERS),$(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))))

# A level's layout may be a database or a DEF, which then needs the views.
slice_views = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SRAM_LEFS)'
top_views   = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SLICE_LEF)'

# The slice's estimates read the layout stages' rules, scaled as at slow.
$(ESTIMATE_SLICE) &: scripts/flat_timing.tcl $(ESTIMATE_RULES) FORCE
	mkdir -p $(ESTIMATE)
	$(slice_views) LIBS='$(LIBS_slow)' LIBS_FAST='$(LIBS_fast)' \
	  RCX_RULES=$(ESTIMATE_RULES) BLOCK=$(SLICE_TOP) FLOW_DIR=$(SLICE_FLOW) SDC=$(SLICE_SDC) ESTIMATE_LAYOUT=$(SLICE_LAYOUT) \
	  ESTIMATE_SPEF=$(ESTIMATE)/$(SLICE_TOP).spef ESTIMATE_NETLIST=$(ESTIMATE)/$(SLICE_TOP).v \
	  $(call run_layout,scripts/flat_timing.tcl,$(ESTIMATE)/$(SLICE_TOP).log)

# The top's estimate reads the slice's timing views, as its layout does.
$(ESTIMATE_TOP) &: scripts/flat_timing.tcl FORCE
	mkdir -p $(ESTIMATE)
	$(top_views) LIBS='$(CELL_LIB_slow) $(SLICE_VIEWS)/$(SLICE_TOP)_slow.lib' LIBS_FAST='$(CELL_LIB_fast) $(SLICE_VIEWS)/$(SLICE_TOP)_fast.lib' \
	  RCX_RULES=$(RCX_RULES_slow) BLOCK=$(TOP) FLOW_DIR=$(TOP_FLOW) SDC=$(TOP_SDC) ESTIMATE_LAYOUT=$(TOP_LAYOUT) \
	  ESTIMATE_SPEF=$(ESTIMATE)/$(TOP).spef ESTIMATE_NETLIST=$(ESTIMATE)/$(TOP).v \
	  $(call run_layout,scripts/flat_timing.tcl,$(ESTIMATE)/$(TOP).log)

# Flat sessions
# $(call flat_env,CORNER)
flat_env = PARASITICS=$(PARASITICS) ESTIMATE_DIR=$(ESTIMATE) TOP=$(TOP) SLICE=$(SLICE_TOP) LIBS='$(LIBS_$1)' CORNER=$1 \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF_$1) SLICE_SPEF=$(FLAT_SLICE_SPEF_$1)

# Every session runs even when one before it fails, so that all reports
# are written, and the target fails at the end on a missing input or
# figure, a missed limit, or a group of the worst-path summary that has no
# path or cannot be reported. FLAT_CONSTRAINTS names another folder with
# the top's SDC files, such as a copy altered to test the summary.
FLAT_TIMING := $(REPORTS)/flat_timing
FLAT_CONSTRAINTS ?= constraints

flat-timing: $(FLAT_INPUTS)
	mkdir -p $(FLAT_TIMING)
	rm -f $(FLAT_TIMING)/* $(REPORTS)/flat_timing.rpt $(REPORTS)/worst_paths.rpt
	@status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES), \
	  ( $(call flat_env,$(corner)) MODE=$(mode) SDC=$(FLAT_CONSTRAINTS)/$(TOP)_$(mode).sdc \
	    REPORT=$(FLAT_TIMING)/$(mode)_$(corner).rpt WORST_PATHS=$(FLAT_TIMING)/$(mode)_$(corner).paths \
	    $(call run_layout,scripts/flat_timing.tcl,$(FLAT_TIMING)/$(mode)_$(corner).log) ) || status=1; )) \
	cat $(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES),$(FLAT_TIMING)/$(mode)_$(corner).rpt)) \
	  > $(REPORTS)/flat_timing.rpt || status=1; \
	cat $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).paths)) \
	  > $(REPORTS)/worst_paths.rpt || status=1; \
	grep -h '^flat timing' $(FLAT_TIMING)/*.log; \
	grep -h '^worst paths' $(FLAT_TIMING)/*.log; \
	exit $$status

# Clock tree figures at each corner, in functional and in capture mode.
# The divider's place comes from the top's DEF, which every stage writes
# beside its database.
CLOCK_REPORT := $(REPORTS)/clock_report
CLOCK_MODES  := func capture
TOP_DEF      ?= $(TOP_LAYOUT:.odb=.def)

clock_report_name = $(if $(filter func,$1),$2,$1_$2)

clock-report: $(FLAT_INPUTS)
	mkdir -p $(CLOCK_REPORT)
	rm -f $(CLOCK_REPORT)/* $(REPORTS)/clock_report.rpt
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(REPORT_CORNERS), \
	  ( $(call flat_env,$(corner)) MODE=$(mode) SDC=constraints/$(TOP)_$(mode).sdc TOP_DEF=$(TOP_DEF) CELL_LEF=$(CELL_LEF) \
	    REPORT=$(CLOCK_REPORT)/$(call clock_report_name,$(mode),$(corner)).rpt \
	    $(call run_layout,scripts/clock_report.tcl,$(CLOCK_REPORT)/$(call clock_report_name,$(mode),$(corner)).log) ) || status=1; )) \
	cat $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(REPORT_CORNERS),$(CLOCK_REPORT)/$(call clock_report_name,$(mode),$(corner)).rpt)) \
	  > $(REPORTS)/clock_report.rpt || status=1; \
	grep -h '^clock report' $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(REPORT_CORNERS),$(CLOCK_REPORT)/$(call clock_report_name,$(mode),$(corner)).log)); \
	exit $$status

# Layout figures of each level, the slice first, since the top's hold
# buffer share counts every slice copy
LAYOUT_FIGURES := $(REPORTS)/layout_figures

layout-figures:
	mkdir -p $(LAYOUT_FIGURES)
	rm -f $(LAYOUT_FIGURES)/* $(REPORTS)/layout_figures.rpt
	@status=0; \
	( $(slice_views) LEVEL=slice LAYOUT=$(SLICE_LAYOUT) SETUP=$(SLICE_FLOW)/setup.tcl \
	    REPORT=$(LAYOUT_FIGURES)/slice.rpt FIGURES=$(LAYOUT_FIGURES)/slice.txt \
	    $(call run_layout,scripts/layout_figures.tcl,$(LAYOUT_FIGURES)/slice.log) ) || status=1; \
	( $(top_views) LEVEL=top LAYOUT=$(TOP_LAYOUT) SETUP=$(TOP_FLOW)/setup.tcl SLICE=$(SLICE_TOP) \
	    SLICE_FIGURES=$(LAYOUT_FIGURES)/slice.txt \
	    REPORT=$(LAYOUT_FIGURES)/top.rpt FIGURES=$(LAYOUT_FIGURES)/top.txt \
	    $(call run_layout,scripts/layout_figures.tcl,$(LAYOUT_FIGURES)/top.log) ) || status=1; \
	cat $(LAYOUT_FIGURES)/slice.rpt $(LAYOUT_FIGURES)/top.rpt > $(REPORTS)/layout_figures.rpt || status=1; \
	grep -h '^layout figures' $(LAYOUT_FIGURES)/*.log; \
	exit $$status

# Drop of both levels added at each slice copy, at the typical corner
# that sign-off's power and drop checks use
IR_SHARE := $(REPORTS)/ir_share
IR_SLICE_SPEF ?= $(SLICE_OUT)/final_typ.spef
IR_TOP_SPEF   ?= $(TOP_OUT)/final_typ.spef

ir-share: $(filter %_typ.spef,$(IR_SLICE_SPEF) $(IR_TOP_SPEF))
	mkdir -p $(IR_SHARE)
	rm -f $(IR_SHARE)/* $(REPORTS)/ir_share.rpt
	$(slice_views) PARASITICS=$(PARASITICS) LEVEL=slice LAYOUT=$(SLICE_LAYOUT) LIBS='$(LIBS_typ)' SDC=$(SLICE_SDC) SPEF=$(IR_SLICE_SPEF) \
	  OUT_DIR=$(IR_SHARE) FIGURES=$(IR_SHARE)/slice.txt \
	  $(call run_layout,scripts/ir_share.tcl,$(IR_SHARE)/slice.log)
	$(top_views) PARASITICS=$(PARASITICS) LEVEL=top LAYOUT=$(TOP_LAYOUT) LIBS='$(CELL_LIB_typ) $(SLICE_VIEWS)/$(SLICE_TOP)_typ.lib' \
	  SDC=$(TOP_SDC) SPEF=$(IR_TOP_SPEF) SLICE=$(SLICE_TOP) SLICE_FIGURES=$(IR_SHARE)/slice.txt \
	  OUT_DIR=$(IR_SHARE) FIGURES=$(IR_SHARE)/top.txt REPORT=$(REPORTS)/ir_share.rpt \
	  $(call run_layout,scripts/ir_share.tcl,$(IR_SHARE)/top.log)
	@grep -h '^ir share' $(IR_SHARE)/*.log

# Spacing of the nets with a non-default rule, held to that rule's own
# spacing, which the sign-off routing check does not do. Both levels carry
# such nets (the top's clock trunk and branches, the slice's upper clock
# tree). It reads each level's DEF, since openroad cannot read the layout
# tool's databases.
.PHONY: rule-spacing
RULE_SPACING_TOP_DEF   ?= $(TOP_OUT)/10_finish.def
RULE_SPACING_SLICE_DEF ?= $(SLICE_OUT)/12_finish.def

rule-spacing:
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/rule_spacing.rpt
	@status=0; \
	openroad -python -exit scripts/rule_spacing.py --report $(REPORTS)/rule_spacing.rpt \
	  --level $(TOP) $(RULE_SPACING_TOP_DEF) $(TECH_LEF) $(CELL_LEF) $(SLICE_LEF) \
	  --level $(SLICE_TOP) $(RULE_SPACING_SLICE_DEF) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  > $(REPORTS)/rule_spacing.log 2>&1 || status=1; \
	grep '^rule spacing: ' $(REPORTS)/rule_spacing.rpt || { tail -5 $(REPORTS)/rule_spacing.log; status=1; }; \
	exit $$status

# Slice paths timed in the slice alone and in the flat block, with the
# flow's parasitics and library and with those that sign-off's timing reads
# (SIGNOFF_SLICE names a sign-off run of the slice), and a path from a port
# through the slice's slow timing view. Sign-off reads the flow platform's
# copy of the cell library, an older revision than the kit's, and its slow
# SPEF scales every capacitance by 1.12 through C_UNIT. A copy at C_UNIT 1
# gives its extraction without the scaling.
.PHONY: path-compare
PATH_COMPARE    := $(REPORTS)/path_compare
SIGNOFF_SLICE   ?= $(BUILD)/signoff/$(SLICE_TOP)
PATH_SLICE_SPEF ?= $(SLICE_OUT)/final_slow.spef
PATH_PAIRS      ?= {g_lane[1].u_lane/front_lat[3]$$_DFFE_PP_ g_lane[1].u_lane/u_moments.c13[12]$$_DFF_P_/D} \
  {hit1_data[17] u_front/u_hit_ingest.g_path[1].head_local[5]$$_DFFE_PP_/D}

SIGNOFF_CELL_LIB_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_LIBS_slow     := $(SIGNOFF_CELL_LIB_slow) $(filter-out $(CELL_LIB_slow),$(LIBS_slow))
SIGNOFF_SPEF          := $(SIGNOFF_SLICE)/parasitics/slow_1p08V_125C.spef
SIGNOFF_NOMINAL_SPEF  := $(PATH_COMPARE)/signoff_nominal.spef
PATH_SESSIONS := slice_flow slice_signoff_library slice_signoff_nominal slice_signoff slice_signoff_parasitics \
  flat_flow flat_signoff view

path-compare: THREADS = $(REPORT_THREADS)

# $(call path_session,NAME,CONTEXT,LIBS,SLICE_SPEF)
path_session = ( SESSION=$1 CONTEXT=$2 LIBS='$3' SLICE_SPEF=$4 TOP=$(TOP) SLICE=$(SLICE_TOP) \
    SLICE_NETLIST=$(SLICE_OUT)/final.v TOP_NETLIST=$(TOP_OUT)/final.v TOP_SPEF=$(TOP_OUT)/final_slow.spef \
    VIEW=$(SLICE_VIEWS)/$(SLICE_TOP)_slow.lib \
    SDC=$(if $(filter flat,$2),constraints/$(TOP)_func.sdc,constraints/$(SLICE_TOP)_func.sdc) \
    PATHS='$(PATH_PAIRS)' REPORT=$(PATH_COMPARE)/$1.rpt FIGURES=$(PATH_COMPARE)/$1.tsv \
    $(call run_layout,scripts/path_compare.tcl,$(PATH_COMPARE)/$1.log) ) || status=1;

path-compare:
	mkdir -p $(PATH_COMPARE)
	rm -f $(PATH_COMPARE)/* $(REPORTS)/path_compare.rpt $(REPORTS)/path_compare.tsv
	test -f $(SIGNOFF_CELL_LIB_slow) || { echo "path compare: no library $(SIGNOFF_CELL_LIB_slow)"; exit 1; }
	head -20 $(SIGNOFF_SPEF) | grep -qx '\*C_UNIT 1\.12 PF' \
	  || { echo "path compare: $(SIGNOFF_SPEF) is not there or its C_UNIT is not 1.12 PF"; exit 1; }
	sed '1,20s/^\*C_UNIT 1\.12 PF$$/*C_UNIT 1 PF/' $(SIGNOFF_SPEF) > $(SIGNOFF_NOMINAL_SPEF)
	@status=0; \
	$(call path_session,slice_flow,slice,$(LIBS_slow),$(PATH_SLICE_SPEF)) \
	$(call path_session,slice_signoff_library,slice,$(SIGNOFF_LIBS_slow),$(PATH_SLICE_SPEF)) \
	$(call path_session,slice_signoff_nominal,slice,$(SIGNOFF_LIBS_slow),$(SIGNOFF_NOMINAL_SPEF)) \
	$(call path_session,slice_signoff,slice,$(SIGNOFF_LIBS_slow),$(SIGNOFF_SPEF)) \
	$(call path_session,slice_signoff_parasitics,slice,$(LIBS_slow),$(SIGNOFF_SPEF)) \
	$(call path_session,flat_flow,flat,$(LIBS_slow),$(PATH_SLICE_SPEF)) \
	$(call path_session,flat_signoff,flat,$(SIGNOFF_LIBS_slow),$(SIGNOFF_SPEF)) \
	$(call path_session,view,view,$(LIBS_slow),) \
	cat $(foreach session,$(PATH_SESSIONS),$(PATH_COMPARE)/$(session).rpt) > $(REPORTS)/path_compare.rpt || status=1; \
	cat $(foreach session,$(PATH_SESSIONS),$(PATH_COMPARE)/$(session).tsv) > $(REPORTS)/path_compare.tsv || status=1; \
	grep -h '^path compare' $(foreach session,$(PATH_SESSIONS),$(PATH_COMPARE)/$(session).log); \
	exit $$status

# Agreement with sign-off: each level's worst setup and hold path at the
# slow and fast corners, and the top's worst path from each reset pin, in
# functional mode, timed by the layout tool on the files that sign-off
# read (the flow's netlist and SPEF of that corner, the kit's library, the
# committed constraints), against the sign-off run's own reports. Every
# path must read within AGREEMENT_TOLERANCE_PS. Port paths whose budgets
# count from a reference register can differ: the budgets' procedure picks
# that register by its own means in each tool, and the layout tool times
# the register's clock with the early derate where sign-off takes the late
# one (run record Measurements, section Release 1.4: agreement with
# sign-off).
.PHONY: path-agreement
PATH_AGREEMENT := $(REPORTS)/path_agreement
SIGNOFF_TOP    ?= $(BUILD)/signoff/$(TOP)
AGREEMENT_TOLERANCE_PS ?= 10
AGREEMENT_CORNERS := slow fast
signoff_corner_slow := slow_1p08V_125C
signoff_corner_fast := fast_1p32V_m40C

path-agreement: THREADS = $(REPORT_THREADS)

# $(call agreement_session,LEVEL,CORNER,BLOCK,NETLIST,LIBS,SPEF,SDC,SIGNOFF_RUN,NAMED_FROM)
agreement_session = ( LABEL=$1/func/$2 BLOCK=$3 NETLIST=$4 LIBS='$5' SPEF=$6 SDC=$7 \
    SIGNOFF_TIMING=$8/timing/func/$(signoff_corner_$2) NAMED_FROM='$9' \
    TOLERANCE_PS=$(AGREEMENT_TOLERANCE_PS) REPORT=$(PATH_AGREEMENT)/$1_$2.tsv \
    $(call run_layout,scripts/path_agreement.tcl,$(PATH_AGREEMENT)/$1_$2.log) ) || status=1;

path-agreement:
	mkdir -p $(PATH_AGREEMENT)
	rm -f $(PATH_AGREEMENT)/* $(REPORTS)/path_agreement.tsv
	@status=0; \
	$(foreach corner,$(AGREEMENT_CORNERS), \
	  $(call agreement_session,slice,$(corner),$(SLICE_TOP),$(SLICE_OUT)/final.v,$(LIBS_$(corner)),$(SLICE_OUT)/final_$(corner).spef,$(SLICE_SDC),$(SIGNOFF_SLICE),) \
	  $(call agreement_session,top,$(corner),$(TOP),$(TOP_OUT)/final.v,$(CELL_LIB_$(corner)) $(SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib,$(TOP_OUT)/final_$(corner).spef,$(TOP_SDC),$(SIGNOFF_TOP),$(if $(filter slow,$(corner)),rst_n axi_rst_n))) \
	cat $(foreach corner,$(AGREEMENT_CORNERS),$(PATH_AGREEMENT)/slice_$(corner).tsv $(PATH_AGREEMENT)/top_$(corner).tsv) \
	  > $(REPORTS)/path_agreement.tsv || status=1; \
	grep -h '^path agreement' $(PATH_AGREEMENT)/*.log; \
	exit $$status

# Hold of the top's scan chains where they pass between clock subtrees
# without a lockup latch, in shift mode at the fast corner, on the top with
# the slices by their fast views. A link under SCAN_CROSSING_MIN_NS fails.
.PHONY: scan-crossings
SCAN_CROSSINGS := $(REPORTS)/scan_crossings
SCAN_CROSSING_MIN_NS ?= 0.1
SCAN_CROSSING_SPEF ?= $(TOP_OUT)/final_fast.spef
scan-crossings: THREADS = $(REPORT_THREADS)

scan-crossings: $(filter $(TOP_OUT)/final_%.spef,$(SCAN_CROSSING_SPEF))
	mkdir -p $(SCAN_CROSSINGS)
	rm -f $(SCAN_CROSSINGS)/*
	TOP=$(TOP) NETLIST=$(TOP_OUT)/final.v LIBS='$(CELL_LIB_fast) $(SLICE_VIEWS)/$(SLICE_TOP)_fast.lib' \
	  SPEF=$(SCAN_CROSSING_SPEF) SDC=constraints/$(TOP)_shift.sdc MIN_SLACK=$(SCAN_CROSSING_MIN_NS) \
	  REPORT=$(SCAN_CROSSINGS)/crossings.tsv \
	  $(call run_layout,scripts/scan_crossings.tcl,$(SCAN_CROSSINGS)/crossings.log)
	@grep -h '^scan crossings' $(SCAN_CROSSINGS)/crossings.log

# Spare-cell islands of each level: their count, their share of the
# standard-cell area and how far the registers lie from them, with each
# level's spare map for the hand-off. SPARE_SLICE_LAYOUT and
# SPARE_TOP_LAYOUT can name a placed or a damaged database, and
# SPARE_SLICE_FLOW_MAP and SPARE_TOP_FLOW_MAP the map that the layout wrote
# with it, which must agree with the database.
.PHONY: spare-report
SPARES := $(REPORTS)/spares
SPARE_SLICE_LAYOUT   ?= $(SLICE_OUT)/12_finish.odb
SPARE_TOP_LAYOUT     ?= $(TOP_OUT)/10_finish.odb
SPARE_SLICE_FLOW_MAP ?= $(SLICE_OUT)/final.spares.tsv
SPARE_TOP_FLOW_MAP   ?= $(TOP_OUT)/final.spares.tsv

spare-report: THREADS = $(REPORT_THREADS)

spare-report:
	mkdir -p $(SPARES)
	rm -f $(SPARES)/* $(REPORTS)/spare_report.rpt
	@status=0; \
	( LEVEL=slice LAYOUT=$(SPARE_SLICE_LAYOUT) FLOW_MAP=$(SPARE_SLICE_FLOW_MAP) LIBS='$(LIBS_slow)' SDC=$(SLICE_SDC) \
	    REPORT=$(SPARES)/slice.rpt MAP=$(SPARES)/$(SLICE_TOP)_spares.tsv \
	    $(call run_layout,scripts/spare_report.tcl,$(SPARES)/slice.log) ) || status=1; \
	( LEVEL=top LAYOUT=$(SPARE_TOP_LAYOUT) FLOW_MAP=$(SPARE_TOP_FLOW_MAP) LIBS='$(CELL_LIB_slow) $(SLICE_LIB_slow)' SDC=$(TOP_SDC) \
	    REPORT=$(SPARES)/top.rpt MAP=$(SPARES)/$(TOP)_spares.tsv \
	    $(call run_layout,scripts/spare_report.tcl,$(SPARES)/top.log) ) || status=1; \
	cat $(SPARES)/slice.rpt $(SPARES)/top.rpt > $(REPORTS)/spare_report.rpt || status=1; \
	grep -h '^spare report' $(SPARES)/slice.log $(SPARES)/top.log; \
	exit $$status
