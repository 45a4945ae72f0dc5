# Hand-off of both levels as hardened blocks, with every view read back

.PHONY: handoff handoff-files handoff-checks handoff-check-lef handoff-check-manifest handoff-sdc handoff-check-signoff-ports

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
STA          := sta -no_init -no_splash -exit
LAYER_MAP    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
HANDOFF_COMMIT = $(shell git describe --always --dirty)
HANDOFF_THREADS ?= 4
handoff handoff-files handoff-checks: THREADS = $(HANDOFF_THREADS)

# Inputs of the checks
# Each check reads the handed-off file unless pointed at another, such as a
# damaged copy, so that it can be seen to fail without touching the views.
HANDOFF_SLICE_LEF           ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).lef
HANDOFF_TOP_LEF             ?= $(HANDOFF)/$(TOP)/$(TOP).lef
HANDOFF_SLICE_GDS           ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).gds
HANDOFF_TOP_GDS             ?= $(HANDOFF)/$(TOP)/$(TOP).gds
HANDOFF_SLICE_NETLIST       ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).v
HANDOFF_TOP_NETLIST         ?= $(HANDOFF)/$(TOP)/$(TOP).v
HANDOFF_SLICE_POWER_NETLIST ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_power.v
HANDOFF_TOP_POWER_NETLIST   ?= $(HANDOFF)/$(TOP)/$(TOP)_power.v
# The netlists are read back with the slow corner's SPEF; the port check
# reads each corner's own.
HANDOFF_SLICE_SPEF          ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_slow.spef
HANDOFF_TOP_SPEF            ?= $(HANDOFF)/$(TOP)/$(TOP)_slow.spef
$(foreach corner,$(SLICE_CORNERS),$(eval HANDOFF_SLICE_SPEF_$(corner) ?= $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(corner).spef))
$(foreach corner,$(SLICE_CORNERS),$(eval HANDOFF_TOP_SPEF_$(corner) ?= $(HANDOFF)/$(TOP)/$(TOP)_$(corner).spef))
HANDOFF_TOP_LIB_slow        ?= $(HANDOFF)/$(TOP)/$(TOP)_slow.lib
HANDOFF_TOP_LIB_fast        ?= $(HANDOFF)/$(TOP)/$(TOP)_fast.lib
HANDOFF_MANIFEST_ROOT       ?= $(HANDOFF)
HANDOFF_SDC_ROOT            ?= $(HANDOFF)

# Port slacks of the top's view against the flat run. The tolerance is
# derived in the hand-off record.
PORT_CORNERS   := slow fast
PORT_TOLERANCE := 0.030

# Port slacks of each level's standalone constraints against sign-off's
# endpoint tables
SIGNOFF_PORT_TOLERANCE := 0.010

# Inputs
# Read as make signoff and the spare placement left them, never rebuilt
# from here: a missing one stops the hand-off.
SLICE_SIGNOFF := $(BUILD)/signoff/$(SLICE_TOP)
TOP_SIGNOFF   := $(BUILD)/signoff/$(TOP)
SPARES        := $(BUILD)/reports/spares
HANDOFF_INPUTS := $(SLICE_OUT)/12_finish.odb $(SLICE_OUT)/12_finish.def $(SLICE_OUT)/final.v \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_OUT)/final_$(corner).spef $(TOP_OUT)/final_$(corner).spef) \
  $(SLICE_OUT)/$(SLICE_TOP).gds $(SLICE_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib) \
  $(TOP_OUT)/10_finish.odb $(TOP_OUT)/10_finish.def $(TOP_OUT)/final.v $(TOP_OUT)/$(TOP).gds \
  $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
  $(SPARES)/$(SLICE_TOP)_spares.tsv $(SPARES)/$(TOP)_spares.tsv

# $(call handoff_copy,SOURCE,TARGET,RUN): copy, and note the file for the manifest
handoff_copy = cp $1 $2 && echo '$2|$3|$1' >> $(HANDOFF_WORK)/manifest.in

handoff-files:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file is not there, and the hand-off never makes its inputs"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/$(SLICE_TOP) $(HANDOFF)/$(TOP) $(HANDOFF_WORK)/$(TOP) $(HANDOFF_CHECKS)
	: > $(HANDOFF_WORK)/manifest.in

	# Slice, as signed off
	$(call handoff_copy,$(SLICE_OUT)/$(SLICE_TOP).gds,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).gds,$(SLICE_SIGNOFF))
	$(call handoff_copy,$(SLICE_LEF),$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).lef,$(SLICE_SIGNOFF))
	$(foreach corner,$(SLICE_CORNERS),$(call handoff_copy,$(SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(corner).lib,$(SLICE_SIGNOFF)) && ) true
	$(call handoff_copy,$(SLICE_OUT)/final.v,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).v,$(SLICE_SIGNOFF))
	$(foreach corner,$(SLICE_CORNERS),$(call handoff_copy,$(SLICE_OUT)/final_$(corner).spef,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(corner).spef,$(SLICE_SIGNOFF)) && ) true
	$(call handoff_copy,$(SLICE_OUT)/12_finish.odb,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).odb,$(SLICE_SIGNOFF))
	$(call handoff_copy,$(SLICE_OUT)/12_finish.def,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).def,$(SLICE_SIGNOFF))
	$(call handoff_copy,$(SPARES)/$(SLICE_TOP)_spares.tsv,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_spares.tsv,$(SPARES))
	STAGE_INPUT=$(SLICE_OUT)/12_finish.odb NETLIST=$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_power.v \
	  $(call run_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/$(SLICE_TOP)_power.log)
	echo '$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_power.v|make handoff|$(SLICE_OUT)/12_finish.odb' >> $(HANDOFF_WORK)/manifest.in

	# Top, as signed off
	$(call handoff_copy,$(TOP_OUT)/$(TOP).gds,$(HANDOFF)/$(TOP)/$(TOP).gds,$(TOP_SIGNOFF))
	$(call handoff_copy,$(TOP_OUT)/final.v,$(HANDOFF)/$(TOP)/$(TOP).v,$(TOP_SIGNOFF))
	$(foreach corner,$(SLICE_CORNERS),$(call handoff_copy,$(TOP_OUT)/final_$(corner).spef,$(HANDOFF)/$(TOP)/$(TOP)_$(corner).spef,$(TOP_SIGNOFF)) && ) true
	$(call handoff_copy,$(TOP_OUT)/10_finish.odb,$(HANDOFF)/$(TOP)/$(TOP).odb,$(TOP_SIGNOFF))
	$(call handoff_copy,$(TOP_OUT)/10_finish.def,$(HANDOFF)/$(TOP)/$(TOP).def,$(TOP_SIGNOFF))
	$(call handoff_copy,$(SPARES)/$(TOP)_spares.tsv,$(HANDOFF)/$(TOP)/$(TOP)_spares.tsv,$(SPARES))
	STAGE_INPUT=$(TOP_OUT)/10_finish.odb NETLIST=$(HANDOFF)/$(TOP)/$(TOP)_power.v \
	  $(call run_layout,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/$(TOP)_power.log)
	echo '$(HANDOFF)/$(TOP)/$(TOP)_power.v|make handoff|$(TOP_OUT)/10_finish.odb' >> $(HANDOFF_WORK)/manifest.in

	# Top's views, the slices inside, one corner per session
	grep -v 'set_driving_cell' $(TOP_SDC) > $(HANDOFF_WORK)/$(TOP)_abstract.sdc
	$(foreach corner,$(SLICE_CORNERS), \
	  $(top_stage_env) LIBS='$(CELL_LIB_$(corner)) $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(corner).lib' RCX_RULES=$(RCX_RULES_$(corner)) \
	    OUT_DIR=$(HANDOFF_WORK)/$(TOP) CORNER=$(corner) STAGE_INPUT=$(TOP_OUT)/10_finish.odb CLOCK_TREE_BUILT=1 \
	    SDC=$(HANDOFF_WORK)/$(TOP)_abstract.sdc SPEF=$(HANDOFF)/$(TOP)/$(TOP)_$(corner).spef \
	    $(call run_layout,flow/lib/abstract.tcl,$(HANDOFF_WORK)/$(TOP)/abstract_$(corner).log) && \
	  $(call handoff_copy,$(HANDOFF_WORK)/$(TOP)/views/$(TOP)_$(corner).lib,$(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib,make handoff) && ) true
	$(call handoff_copy,$(HANDOFF_WORK)/$(TOP)/views/$(TOP).lef,$(HANDOFF)/$(TOP)/$(TOP).lef,make handoff)

	# Standalone constraints of both levels
	$(MAKE) --no-print-directory -j $(THREADS) handoff-sdc
	$(foreach level,$(SLICE_TOP) $(TOP),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(SLICE_CORNERS), \
	  echo '$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc|make handoff|constraints/$(level)_$(mode).sdc' >> $(HANDOFF_WORK)/manifest.in && ))) true

	# Manifest
	$(PYTHON_EXE) scripts/handoff.py manifest --root $(HANDOFF) --commit $(HANDOFF_COMMIT) --out $(HANDOFF)/manifest.csv \
	  --note "Views of $(SLICE_TOP) and $(TOP) at the corners slow, typ and fast; netlists without supply pins (NAME.v) and with them (NAME_power.v)." \
	  --note "Three SPEF files a level, NAME_slow.spef, NAME_typ.spef and NAME_fast.spef: one extraction with the kit's nominal pattern rules, its capacitance scaled by 1.12 at slow (maximum RC), 1 at typ and 0.88 at fast (minimum RC) through C_UNIT, as sign-off extracts; each corner's Liberty view was written from its own corner's SPEF." \
	  --note "Standalone SDC files per level, mode and corner, NAME_MODE_CORNER.sdc: the project's constraints with every port budget written as the number that sign-off works out at that corner, and nothing sourced; the slice has func and shift, the top func, shift and capture." \
	  --note "Spare map per level: instance, cell, island, clock and cell centre in um; see the integration notes, section on metal-only ECOs." \
	  --note "The run column names the sign-off run folder that checked a file, the folder that wrote a spare map, or make handoff for files written here." \
	  --entries $(HANDOFF_WORK)/manifest.in

# Standalone constraints
# One session a level, mode and corner, in the tool that sign-off times
# with, loading the level as sign-off does with that corner alone. The
# corners are named as in signoff/*.toml.
HANDOFF_MODES_$(SLICE_TOP) := func shift
HANDOFF_MODES_$(TOP)       := func shift capture
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_SDC := $(foreach level,$(SLICE_TOP) $(TOP),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(SLICE_CORNERS), \
  $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))
# $(call standalone_sdc,LEVEL,EXTRA_LEFS,EXTRA_LIBS): the recipe of one file
standalone_sdc = mkdir -p $(HANDOFF_WORK)/sdc && \
  BLOCK=$1 LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $2' DEF=$(HANDOFF)/$1/$1.def \
  LIBS='$(LIBS_$(handoff_corner)) $3' SPEF=$(HANDOFF)/$1/$1_$(handoff_corner).spef \
  SDC=constraints/$1_$(handoff_mode).sdc CORNER=$(handoff_corner) OUT=$@ \
  openroad -no_splash -no_init -threads 1 -exit flow/handoff/standalone_sdc.tcl > $(HANDOFF_WORK)/sdc/$1_$*.log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/sdc/$1_$*.log; exit 1; }

$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_%.sdc: flow/handoff/standalone_sdc.tcl
	$(call standalone_sdc,$(SLICE_TOP))

$(HANDOFF)/$(TOP)/$(TOP)_%.sdc: flow/handoff/standalone_sdc.tcl
	$(call standalone_sdc,$(TOP),$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).lef,$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(handoff_corner).lib)

handoff-sdc: $(HANDOFF_SDC)

# Read-back of every view, each in a fresh session of the tool that reads it
# $(call handoff_log,NAME): run into a check's log, which the summary reads
handoff_log = > $(HANDOFF_CHECKS)/$1.txt 2>&1; cat $(HANDOFF_CHECKS)/$1.txt | grep -E '^(handoff|  )'; exit 0

# A supply pin is no port of a Liberty cell, so the netlist with supply
# pins gives one warning for each, the SRAMs' VDD!, VDDARRAY! and VSS!
# included. Any other warning or error fails it.
supply_warning := port (VDD|VSS|VDD!|VDDARRAY!|VSS!) not found

handoff-check-lef:
	mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/handoff.py lef-gds --lef $(HANDOFF_SLICE_LEF) --gds $(HANDOFF_SLICE_GDS) \
	  --map $(LAYER_MAP) $(call handoff_log,lef_gds_$(SLICE_TOP))
	$(PYTHON_EXE) scripts/handoff.py lef-gds --lef $(HANDOFF_TOP_LEF) --gds $(HANDOFF_TOP_GDS) \
	  --map $(LAYER_MAP) $(call handoff_log,lef_gds_$(TOP))

# Listed files against the folder
handoff-check-manifest:
	mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/handoff.py check-manifest --root $(HANDOFF_MANIFEST_ROOT) $(call handoff_log,manifest)

# Each level's ports timed with its standalone constraints, as a chip team
# reads them, against sign-off's endpoint table of the same mode and
# corner. Sign-off has no capture mode, so those files are only read for
# lines that need the helper.
ENDPOINTS := $(HANDOFF_WORK)/endpoints
HANDOFF_ENDPOINTS := $(foreach level,$(SLICE_TOP) $(TOP),$(foreach mode,func shift,$(foreach corner,$(SLICE_CORNERS), \
  $(ENDPOINTS)/$(level)/$(mode)_$(corner).tsv)))
# $(call endpoint_slacks,LEVEL,EXTRA_LIBS): the recipe of one report
endpoint_slacks = mkdir -p $(dir $@) && \
  BLOCK=$1 LIBS='$(LIBS_$(handoff_corner)) $2' NETLIST=$(HANDOFF)/$1/$1.v SPEF=$(HANDOFF)/$1/$1_$(handoff_corner).spef \
  SDC=$(HANDOFF_SDC_ROOT)/$1/$1_$*.sdc REPORT=$@ $(STA) flow/handoff/endpoint_slacks.tcl > $(basename $@).log 2>&1 \
  || { rm -f $@; tail -5 $(basename $@).log; exit 1; }

$(ENDPOINTS)/$(SLICE_TOP)/%.tsv: FORCE
	$(call endpoint_slacks,$(SLICE_TOP))

$(ENDPOINTS)/$(TOP)/%.tsv: FORCE
	$(call endpoint_slacks,$(TOP),$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_$(handoff_corner).lib)

# A session that fails leaves no report, which the comparison fails on.
handoff-check-signoff-ports:
	mkdir -p $(HANDOFF_CHECKS)
	rm -rf $(ENDPOINTS)
	-@$(MAKE) --no-print-directory -k -j $(THREADS) $(HANDOFF_ENDPOINTS)
	$(PYTHON_EXE) scripts/handoff.py signoff-ports --block $(SLICE_TOP) --modes func shift --corners $(SLICE_CORNERS) \
	  --signoff-corners $(foreach corner,$(SLICE_CORNERS),$(corner)=$(SIGNOFF_CORNER_$(corner))) --signoff $(SLICE_SIGNOFF)/timing \
	  --sdc-folder $(HANDOFF_SDC_ROOT)/$(SLICE_TOP) --endpoints $(ENDPOINTS)/$(SLICE_TOP) \
	  --tolerance $(SIGNOFF_PORT_TOLERANCE) $(call handoff_log,signoff_ports_$(SLICE_TOP))
	$(PYTHON_EXE) scripts/handoff.py signoff-ports --block $(TOP) --modes func shift --other-modes capture --corners $(SLICE_CORNERS) \
	  --signoff-corners $(foreach corner,$(SLICE_CORNERS),$(corner)=$(SIGNOFF_CORNER_$(corner))) --signoff $(TOP_SIGNOFF)/timing \
	  --sdc-folder $(HANDOFF_SDC_ROOT)/$(TOP) --endpoints $(ENDPOINTS)/$(TOP) \
	  --tolerance $(SIGNOFF_PORT_TOLERANCE) $(call handoff_log,signoff_ports_$(TOP))

handoff-checks: handoff-check-manifest handoff-check-lef handoff-check-signoff-ports
	# Netlists and SPEF
	BLOCK=$(SLICE_TOP) LIBS='$(LIBS_slow)' NETLIST=$(HANDOFF_SLICE_NETLIST) SPEF=$(HANDOFF_SLICE_SPEF) \
	  $(STA) flow/handoff/read_views.tcl $(call handoff_log,netlist_$(SLICE_TOP))
	BLOCK=$(TOP) LIBS='$(CELL_LIB_slow) $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_slow.lib' NETLIST=$(HANDOFF_TOP_NETLIST) SPEF=$(HANDOFF_TOP_SPEF) \
	  $(STA) flow/handoff/read_views.tcl $(call handoff_log,netlist_$(TOP))
	BLOCK=$(SLICE_TOP) LIBS='$(LIBS_slow)' NETLIST=$(HANDOFF_SLICE_POWER_NETLIST) \
	  $(STA) flow/handoff/read_views.tcl $(call handoff_log,power_$(SLICE_TOP))
	BLOCK=$(TOP) LIBS='$(CELL_LIB_slow) $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_slow.lib' NETLIST=$(HANDOFF_TOP_POWER_NETLIST) \
	  $(STA) flow/handoff/read_views.tcl $(call handoff_log,power_$(TOP))
	@rm -f $(HANDOFF_CHECKS)/messages.txt; for block in $(SLICE_TOP) $(TOP); do \
	  for log in netlist_$$block power_$$block; do \
	    others=$$(grep -E '^(Warning|Error)' $(HANDOFF_CHECKS)/$$log.txt | grep -vcE '$(supply_warning)'); \
	    supply=$$(grep -cE '$(supply_warning)' $(HANDOFF_CHECKS)/$$log.txt); \
	    if [ $$others -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "handoff messages $$log: $$verdict, $$others other warnings or errors, $$supply on supply pins" \
	      | tee -a $(HANDOFF_CHECKS)/messages.txt; \
	  done; done

	# Port slacks of the top's view against the flat run
	mkdir -p $(HANDOFF_WORK)/ports
	$(PYTHON_EXE) scripts/handoff.py wrapper --netlist $(HANDOFF)/$(TOP)/$(TOP).v --module $(TOP) --wrapper $(TOP)_chip \
	  --instance u_$(TOP) --out $(HANDOFF_WORK)/ports/wrapper.v
	$(foreach corner,$(PORT_CORNERS), \
	  SCAN_EN_FREE=1 TOP=$(TOP) SLICE=$(SLICE_TOP) LIBS='$(LIBS_$(corner))' CORNER=$(corner) \
	    TOP_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v SLICE_NETLIST=$(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).v \
	    TOP_SPEF=$(HANDOFF_TOP_SPEF_$(corner)) SLICE_SPEF=$(HANDOFF_SLICE_SPEF_$(corner)) \
	    SDC=$(TOP_SDC) REPORT=$(HANDOFF_WORK)/ports/flat_$(corner).txt \
	    $(call run_layout,flow/handoff/flat_ports.tcl,$(HANDOFF_WORK)/ports/flat_$(corner).log) && \
	  SCAN_EN_FREE=1 LIBS='$(CELL_LIB_$(corner)) $(HANDOFF_TOP_LIB_$(corner))' CORNER=$(corner) \
	    WRAPPER=$(HANDOFF_WORK)/ports/wrapper.v WRAPPER_TOP=$(TOP)_chip VIEW_INSTANCE=u_$(TOP) \
	    FLAT_REPORT=$(HANDOFF_WORK)/ports/flat_$(corner).txt SDC=$(TOP_SDC) REPORT=$(HANDOFF_WORK)/ports/view_$(corner).txt \
	    $(STA) flow/handoff/view_ports.tcl > $(HANDOFF_WORK)/ports/view_$(corner).log 2>&1 && ) true
	$(PYTHON_EXE) scripts/handoff.py compare-ports --folder $(HANDOFF_WORK)/ports --block $(TOP) --corners $(PORT_CORNERS) \
	  --tolerance $(PORT_TOLERANCE) > $(HANDOFF_CHECKS)/ports_$(TOP).txt 2>&1; cat $(HANDOFF_CHECKS)/ports_$(TOP).txt

# Every check must have printed exactly one verdict, and every verdict must be a pass.
HANDOFF_VERDICTS := manifest lef_gds_$(SLICE_TOP) lef_gds_$(TOP) netlist_$(SLICE_TOP):2 netlist_$(TOP):2 \
  power_$(SLICE_TOP) power_$(TOP) messages:4 ports_$(TOP) signoff_ports_$(SLICE_TOP) signoff_ports_$(TOP)

handoff: handoff-files
	@$(MAKE) --no-print-directory handoff-checks || true
	@failed=0; \
	for entry in $(HANDOFF_VERDICTS); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; [ "$$expected" = "$$entry" ] && expected=1; \
	  file=$(HANDOFF_CHECKS)/$$name.txt; \
	  if [ ! -f $$file ]; then echo "handoff: no report $$file"; failed=1; continue; fi; \
	  verdicts=$$(grep -cE '^handoff .*: (PASS|FAIL)' $$file); \
	  if [ $$verdicts -ne $$expected ]; then echo "handoff: $$file holds $$verdicts verdicts, not $$expected"; failed=1; fi; \
	  if grep -qE '^handoff .*: FAIL' $$file; then failed=1; fi; \
	done; \
	grep -hE '^handoff .*: (PASS|FAIL)' $(HANDOFF_CHECKS)/*.txt | sort > $(HANDOFF)/checks.txt; \
	echo "handoff: $$(grep -c ': PASS' $(HANDOFF)/checks.txt) passed, $$(grep -c ': FAIL' $(HANDOFF)/checks.txt) failed"; \
	test $$failed -eq 0
