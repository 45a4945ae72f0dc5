# Top level: synthesis, layout through the clock tree and global route, equivalence

.PHONY: synth-top place-top clock-top route-top check-top equivalence-top clean-top signoff-early-top

TOP     := bxid
TOP_OUT := $(BUILD)/bxid
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/$(SLICE_TOP).sv
TOP_SDC ?= constraints/bxid_func.sdc
# Units kept as modules, so that every cell carries its unit's name for the
# placement regions. The clock root is flattened, because the constraints
# name pins inside it.
TOP_KEEP ?= hit_input hit_router stream_skid crossing_input segment_pair_link \
            segment_merge segment_output axi_regs config_bridge

# Slice views from the slice's abstract, which make abstract-slice writes.
# They are read here, never rebuilt.
SLICE_VIEWS    ?= $(SLICE_OUT)/views
SLICE_LEF      := $(SLICE_VIEWS)/$(SLICE_TOP).lef
SLICE_LIB_slow := $(SLICE_VIEWS)/$(SLICE_TOP)_slow.lib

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
TOP_SCRIPT_7_global_route := global_route.tcl

top_stage_env = BLOCK=$(TOP) FLOW_DIR=$(TOP_FLOW) OUT_DIR=$(TOP_OUT) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(SLICE_LEF)' \
  LIBS='$(CELL_LIB_slow) $(SLICE_LIB_slow)' RCX_RULES=$(RCX_RULES_slow) SDC=$(TOP_SDC) SCAN_EN_FREE=1

# $(call top_stage,PREVIOUS,STAGE)
define top_stage
$(TOP_OUT)/$2.sum: $(if $1,$(TOP_OUT)/$1.sum,$(TOP_NETLIST)) FORCE
	@$$(call content_sum,$$@,$(if $1,$(TOP_OUT)/$1.sum,$(TOP_NETLIST) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_slow)) \
	  $(FLOW_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/$(TOP_SCRIPT_$2),$(THREADS))

$(TOP_OUT)/$2.odb: $(TOP_OUT)/$2.sum | $(if $1,$(TOP_OUT)/$1.odb,$(TOP_NETLIST))
	$(top_stage_env) STAGE=$2 STAGE_SCRIPT=$(TOP_SCRIPT_$2) \
	  STAGE_INPUT=$(if $1,$(TOP_OUT)/$1.odb,$(TOP_NETLIST)) \
	  $$(call run_layout,flow/lib/run_stage.tcl,$(TOP_OUT)/$2.log)
endef
$(eval $(call top_stage,,1_floorplan))
$(eval $(call top_stage,1_floorplan,2_pins))
$(eval $(call top_stage,2_pins,3_grid))
$(eval $(call top_stage,3_grid,4_global_place))
$(eval $(call top_stage,4_global_place,5_detail_place))
$(eval $(call top_stage,5_detail_place,6_clock))
$(eval $(call top_stage,6_clock,7_global_route))

# Constraints of each mode, slices and supplies on the placed top
TOP_MODES := func shift

$(TOP_OUT)/checks_%.txt: $(TOP_OUT)/5_detail_place.odb $(TOP_FLOW)/checks.tcl constraints/bxid_%.sdc
	$(top_stage_env) SDC=constraints/bxid_$*.sdc STAGE_INPUT=$< CHECK_REPORT=$@ \
	  $(call run_layout,$(TOP_FLOW)/checks.tcl,$(TOP_OUT)/checks_$*.log)

check-top: $(foreach mode,$(TOP_MODES),$(TOP_OUT)/checks_$(mode).txt)

place-top: $(TOP_OUT)/5_detail_place.odb check-top

# Clock tree, then global route with the channels' track use in channels.rpt
clock-top: $(TOP_OUT)/6_clock.odb

route-top: $(TOP_OUT)/7_global_route.odb

# Equivalence of the placed netlist with the RTL
$(TOP_OUT)/equivalence/net.v: $(TOP_OUT)/5_detail_place.odb $(TOP_FLOW)/netlist.tcl
	mkdir -p $(dir $@)
	$(top_stage_env) STAGE_INPUT=$< NETLIST=$@ \
	  $(call run_layout,$(TOP_FLOW)/netlist.tcl,$(TOP_OUT)/equivalence/netlist.log)

equivalence-top: $(TOP_OUT)/equivalence/net.v
	$(call run_top_equivalence,$(TOP_OUT)/equivalence/run,$(TOP),$(TOP_RTL),$<,$(TOP_SYNTH)/stages)

clean-top:
	rm -rf $(TOP_OUT)/*.odb $(TOP_OUT)/*.sum $(TOP_OUT)/*.def $(TOP_OUT)/*.log $(TOP_OUT)/*.rpt \
	  $(TOP_OUT)/checks_* $(TOP_OUT)/equivalence $(TOP_SYNTH) $(TOP_SYNTH).sum

# Constraints of the top against its limits, on the synthesized netlist
signoff-early-top: $(TOP_NETLIST)
	signoff run signoff/bxid.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early_top --early $(TOP_NETLIST)
