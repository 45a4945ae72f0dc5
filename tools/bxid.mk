# Tool commands of the top level, included from flow/bxid/bxid.mk

# Synthesis of the top, with the slice left as a black box
# $(call run_top_synthesis,OUT,TOP,SOURCES,SDC,KEPT_MODULES)
run_top_synthesis = mkdir -p $1 && \
  SYNTH_TOP=$2 SYNTH_OUT=$1 SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS='$(CELL_LIB_slow)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
  SYNTH_KEEP='$5' SYNTH_PARAMETERS='' SYNTH_FILES='$3' \
  SYNTH_SDC=$4 SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  $(SYNTHESIS_TOOL) --run-record $1/run_record.json -e 'read_rtl -blackbox $(SLICE_TOP)' 'source tools/synth.tcl' \
    > $1/synth.log 2>&1 \
  || { tail -20 $1/synth.log; exit 1; }

# Equivalence of the top's netlist with its RTL, the slices compared at
# their pins. The AXI clock comes from the divider through the test clock
# select, so the golden has several clocks and the control rule is off.
# $(call run_top_equivalence,FOLDER,TOP,SOURCES,NETLIST,STAGES)
run_top_equivalence = rm -rf $1 && mkdir -p $1/in && \
  $(SYNTHESIS_TOOL) ref --top $2 --lib $(CELL_LIB_slow) --blackbox $(SLICE_TOP) \
    --findings $1/in/findings.txt -o $1/in/ref.v $3 > $1/ref.log 2>&1 && \
  cp $4 $1/in/net.v && cp -r $5 $1/in/stages && \
  python3 tools/equivalence_job.py --top $2 --libs '$(CELL_LIB_slow)' \
    --threads $(THREADS) --findings $1/in/findings.txt > $1/job.yaml && \
  echo 'control_rule: off' >> $1/job.yaml && \
  cd $(abspath $1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; \
  status=$$?; tail -5 $(abspath $1)/check.log; exit $$status
