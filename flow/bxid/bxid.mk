# Top level: synthesis, layout to GDS, equivalence

.PHONY: synth-top place-top clock-top route-top finish-top gds-top check-top equivalence-top clean-top \
        signoff-early-top

TOP     := bxid
TOP_OUT := $(BUILD)/bxid
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/$(SLICE_TOP).sv
TOP_SDC ?= constraints/bxid_func.sdc
# Units kept as modules, so that every cell carries its unit's name for the
# placement regions. The clock root is flattened, because the constraints
# name pins inside it.
TOP_KEEP ?= hit_input hit_gate hit_router stream_skid crossing_pins crossing_input \
            segment_pair_link segment_merge segment_output axi_regs config_bridge

# Slice views from the slice's abstract, which make abstract-slice writes.
# They are read here, never rebuilt.
SLICE_VIEWS    ?= $(SLICE_OUT)/views
SLICE_LEF      := $(SLICE_VIEWS)/$(SLICE_TOP).lef
SLICE_LIB_slow := $(SLICE_VIEWS)/$(SLICE_TOP)_slow.lib
SLICE_LIB_fast := $(SLICE_VIEWS)/$(SLICE_TOP)_fast.lib
SLICE_GDS      ?= $(SLICE_OUT)/$(SLICE_TOP).gds

include tools/bxid.mk

# Synthesis, with the slice as a black box
TOP_SYNTH   := $(TOP_OUT)/synth
TOP_NETLIST := $(TOP_SYNTH)/$(TOP).v

$(TOP_SYNTH).sum: FORCE
	@$(call content_sum,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/bxid.mk,$(TOP_KEEP) $(SYNTH_DONT_USE))

$(TOP_NETLIST): $(TOP_SYNTH).sum
	$(call run_top_synthesis,$(TOP_SYNTH),$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_KEEP))
	python3 tools/cell_counts.py $(TOP_SYNTH)

synth-top: $(TOP_NETLIST)

# Layout through placement
TOP_FLOW := flow/bxid
TOP_SCRIPT_1_floorplan    := floorplan.tcl
TOP_SCRIPT_2_pins         := pins.tcl
TOP_SCRIPT_3_grid         := grid.tcl
TOP_SCRIPT_4_global_place := global_place.tcl
TOP_SCRIPT_5_detail_place := detail_place.tcl
TOP_SCRIPT_6_clock        := clock.tcl
TOP_SCRIPT_7_repair       := repair.tcl
TOP_SCRIPT_8_global_route := global_route.tcl
TOP_SCRIPT_9_detail_route := detail_route.tcl
TOP_SCRIPT_9_1_eco        := eco.tcl
TOP_SCRIPT_9_2_eco        := eco.tcl
TOP_SCRIPT_9_3_eco        := eco.tcl
TOP_SCRIPT_10_finish      := finish.tcl
# From the clock tree on, hold is repaired, so the fast corner is loaded too.
TOP_FAST_STAGES := 6_clock 7_repair 8_global_route 9_detail_route 9_1_eco 9_2_eco 9_3_eco 10_finish
# The ECO reads the detailed route at sign-off's RC corners.
TOP_INPUTS_9_1_eco     := scripts/extract_corners.tcl
TOP_PARASITICS_9_1_eco := $(TOP_OUT)/route.txt
TOP_ENV_9_1_eco        := ECO_SPEF=$(TOP_OUT)/route
# A second round reads the first round's routes at the same corners. The
# first round's repair buffers are routed only after its timing, and one of
# them, driving the configuration bridge's read data from the west margin,
# went 5 mm round the north edge with the horizontal channel full: 0.905 pF
# on a size-2 buffer, and setup -0.782 ns in sign-off (top_route_61).
TOP_INPUTS_9_2_eco     := scripts/extract_corners.tcl
TOP_PARASITICS_9_2_eco := $(TOP_OUT)/eco1.txt
TOP_ENV_9_2_eco        := ECO_SPEF=$(TOP_OUT)/eco1
# A third round reads the second's routes. The second round can leave such
# a net of the first as it found it: a buffer in the west margin again
# drove the bridge's read data round the north edge, 1.09 pF on a size-4
# buffer, a slew of 4.4 ns and setup -0.612 ns in sign-off
# (signoff_bxid_23), which the second round's own timing did not see.
TOP_INPUTS_9_3_eco     := scripts/extract_corners.tcl
TOP_PARASITICS_9_3_eco := $(TOP_OUT)/eco2.txt
TOP_ENV_9_3_eco        := ECO_SPEF=$(TOP_OUT)/eco2

top_stage_env = BLOCK=$(TOP) FLOW_DIR=$(TOP_FLOW) OUT_DIR=$(TOP_OUT) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SLICE_LEF)' \
  LIBS='$(CELL_LIB_slow) $(SLICE_LIB_slow)' RCX_RULES=$(ESTIMATE_RULES) SDC=$(TOP_SDC) SCAN_EN_FREE=1
top_fast_env = LIBS_FAST='$(CELL_LIB_fast) $(SLICE_LIB_fast)'

# $(call top_stage,PREVIOUS,STAGE)
# A stage is redone when the sum of its inputs changes: the stage before,
# the flow's scripts and, for the first, the netlist, constraints and slice
# views. The slice's views are summed again from the tree on, since its
# timing and its fast view matter there.
# The top's stages always run on four threads, whatever THREADS a caller
# gives, because results differ between thread counts.
TOP_THREADS := 4
$(TOP_OUT)/%.odb: override THREADS := $(TOP_THREADS)

define top_stage
$(TOP_OUT)/$2.sum: $(if $1,$(TOP_OUT)/$1.sum,$(TOP_NETLIST)) $(ESTIMATE_RULES) FORCE
	@$$(call content_sum,$$@,$(if $1,$(TOP_OUT)/$1.sum,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_slow)) \
	  $(FLOW_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/$(TOP_SCRIPT_$2) $(TOP_INPUTS_$2) $(ESTIMATE_RULES) \
	  $(if $(filter $2,$(TOP_FAST_STAGES)),$(TOP_FLOW)/clock_report.tcl tools/layout_hooks.tcl $(SLICE_LIB_slow) $(SLICE_LIB_fast)),$(TOP_THREADS) \
	  $(if $(filter $2,$(TOP_FAST_STAGES)),$(CELL_LIB_fast)))

$(TOP_OUT)/$2.odb: $(TOP_OUT)/$2.sum $(TOP_PARASITICS_$2) | $(if $1,$(TOP_OUT)/$1.odb,$(TOP_NETLIST))
	$(top_stage_env) $(if $(filter $2,$(TOP_FAST_STAGES)),$(top_fast_env)) $(TOP_ENV_$2) STAGE=$2 STAGE_SCRIPT=$(TOP_SCRIPT_$2) \
	  STAGE_INPUT=$(if $1,$(TOP_OUT)/$1.odb,$(TOP_NETLIST)) \
	  $$(call run_layout,flow/lib/run_stage.tcl,$(TOP_OUT)/$2.log)
endef
$(eval $(call top_stage,,1_floorplan))
$(eval $(call top_stage,1_floorplan,2_pins))
$(eval $(call top_stage,2_pins,3_grid))
$(eval $(call top_stage,3_grid,4_global_place))
$(eval $(call top_stage,4_global_place,5_detail_place))
$(eval $(call top_stage,5_detail_place,6_clock))
$(eval $(call top_stage,6_clock,7_repair))
$(eval $(call top_stage,7_repair,8_global_route))
$(eval $(call top_stage,8_global_route,9_detail_route))
$(eval $(call top_stage,9_detail_route,9_1_eco))
$(eval $(call top_stage,9_1_eco,9_2_eco))
$(eval $(call top_stage,9_2_eco,9_3_eco))
$(eval $(call top_stage,9_3_eco,10_finish))

# Constraints of each mode, slices and supplies on the placed top
TOP_MODES := func shift

$(TOP_OUT)/checks_%.txt: $(TOP_OUT)/5_detail_place.odb $(TOP_FLOW)/checks.tcl constraints/bxid_%.sdc
	$(top_stage_env) SDC=constraints/bxid_$*.sdc STAGE_INPUT=$< CHECK_REPORT=$@ \
	  $(call run_layout,$(TOP_FLOW)/checks.tcl,$(TOP_OUT)/checks_$*.log)

check-top: $(foreach mode,$(TOP_MODES),$(TOP_OUT)/checks_$(mode).txt)

place-top: $(TOP_OUT)/5_detail_place.odb check-top

# Clock tree (clock.rpt), repair, global route with the channels' track use
# (channels.rpt), detailed route, then extraction and the final netlist
clock-top: $(TOP_OUT)/6_clock.odb

route-top: $(TOP_OUT)/9_detail_route.odb

finish-top: $(TOP_OUT)/10_finish.odb $(TOP_OUT)/final.txt

# Extraction at sign-off's RC corners, the slices by their abstract
TOP_EXTRACT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SLICE_LEF)

$(TOP_OUT)/route.txt: $(TOP_OUT)/9_detail_route.odb scripts/extract_corners.tcl
	$(call extract_corners,$(TOP_OUT)/9_detail_route.def,$(TOP_EXTRACT_LEFS),$(TOP_OUT)/route)

$(TOP_OUT)/eco1.txt: $(TOP_OUT)/9_1_eco.odb scripts/extract_corners.tcl
	$(call extract_corners,$(TOP_OUT)/9_1_eco.def,$(TOP_EXTRACT_LEFS),$(TOP_OUT)/eco1)

$(TOP_OUT)/eco2.txt: $(TOP_OUT)/9_2_eco.odb scripts/extract_corners.tcl
	$(call extract_corners,$(TOP_OUT)/9_2_eco.def,$(TOP_EXTRACT_LEFS),$(TOP_OUT)/eco2)

$(TOP_OUT)/final.txt: $(TOP_OUT)/10_finish.odb scripts/extract_corners.tcl
	$(call extract_corners,$(TOP_OUT)/10_finish.def,$(TOP_EXTRACT_LEFS),$(TOP_OUT)/final)

$(foreach corner,$(RC_CORNERS),$(TOP_OUT)/final_$(corner).spef): $(TOP_OUT)/final.txt

# GDS: the top's DEF with the cells' layouts and the slice's own GDS. The
# slice's GDS is read as the slice's flow left it, never rebuilt from here,
# and its content joins the sum.
$(TOP_OUT)/gds.sum: $(TOP_OUT)/10_finish.sum FORCE
	@test -f $(SLICE_GDS) || { echo "no slice GDS at $(SLICE_GDS)"; exit 1; }
	@$(call content_sum,$@,$(TOP_OUT)/10_finish.sum $(SLICE_GDS) $(SLICE_LEF) scripts/merge_gds.py,)

$(TOP_OUT)/$(TOP).gds: $(TOP_OUT)/gds.sum | $(TOP_OUT)/10_finish.odb
	$(call merge_gds,$(TOP_OUT)/10_finish.def,$(SLICE_LEF),$(SLICE_GDS),$@) > $(TOP_OUT)/gds.log 2>&1 \
	  || { tail -5 $(TOP_OUT)/gds.log; exit 1; }

gds-top: $(TOP_OUT)/$(TOP).gds

# Equivalence of the placed netlist with the RTL
# The slices are compared at their pins. The AXI clock comes from the
# divider through the test clock select, so the proof sees several clocks
# and runs without the control rule. It holds scan_en and test_mode low,
# and the netlist's copy ties the top's own scan outputs low as the RTL does.
# Both netlists of the top leave out its unused spares, as the slice's do.
TOP_EQUIVALENCE := $(TOP_OUT)/equivalence

$(TOP_EQUIVALENCE)/net.v: $(TOP_OUT)/5_detail_place.odb $(TOP_FLOW)/netlist.tcl flow/lib/unused_spares.tcl
	mkdir -p $(dir $@)
	$(top_stage_env) STAGE_INPUT=$< NETLIST=$@ SPARE_MAP='$(wildcard $(TOP_OUT)/5_detail_place.spares.tsv)' \
	  $(call run_layout,$(TOP_FLOW)/netlist.tcl,$(TOP_EQUIVALENCE)/netlist.log)

$(TOP_EQUIVALENCE)/reference/ref.v: $(TOP_SYNTH).sum
	rm -rf $(dir $@)
	$(call run_reference,$(dir $@),$(TOP),$(TOP_RTL),,$(SLICE_TOP))

equivalence-top: $(TOP_EQUIVALENCE)/net.v $(TOP_EQUIVALENCE)/reference/ref.v
	$(call run_equivalence,$(TOP_EQUIVALENCE)/run,$(TOP),$(TOP_EQUIVALENCE)/reference,$<,$(TOP_SYNTH)/stages,scan_en test_mode,--control-rule-off)

# The routed top against the placed one, the slices compared at their pins
# through their slow view
$(TOP_EQUIVALENCE)/routed.v: $(TOP_OUT)/10_finish.odb $(TOP_FLOW)/netlist.tcl flow/lib/unused_spares.tcl
	mkdir -p $(dir $@)
	$(top_stage_env) STAGE_INPUT=$< NETLIST=$@ SPARE_MAP='$(wildcard $(TOP_OUT)/final.spares.tsv)' \
	  $(call run_layout,$(TOP_FLOW)/netlist.tcl,$(TOP_EQUIVALENCE)/routed.log)

equivalence-top-route: $(TOP_EQUIVALENCE)/net.v $(TOP_EQUIVALENCE)/routed.v
	$(call run_netlist_equivalence,$(TOP_EQUIVALENCE)/route,$(TOP),$<,$(word 2,$^),scan_en test_mode,$(abspath $(SLICE_VIEWS)/$(SLICE_TOP)_slow.lib),--control-rule-off)

clean-top:
	rm -rf $(TOP_OUT)/*.odb $(TOP_OUT)/*.sum $(TOP_OUT)/*.def $(TOP_OUT)/*.log $(TOP_OUT)/*.rpt \
	  $(TOP_OUT)/checks_* $(TOP_OUT)/equivalence $(TOP_SYNTH) $(TOP_SYNTH).sum \
	  $(TOP_OUT)/$(TOP).gds $(TOP_OUT)/final.spef $(TOP_OUT)/final.v $(TOP_OUT)/scan_chains.txt

# Constraints of the top against its limits, on the synthesized netlist
signoff-early-top: $(TOP_NETLIST)
	signoff run signoff/bxid.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early_top --early $(TOP_NETLIST)
