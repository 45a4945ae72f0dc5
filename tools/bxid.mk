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
