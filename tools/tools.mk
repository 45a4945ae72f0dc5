# Tool commands behind the make targets. The main Makefile names steps,
# never tools; a change of tool is made here and in the scripts beside it.

SYNTHESIS_TOOL  := gatesyn
LAYOUT_TOOL     := laypnr
SIMULATOR       := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis
# $(call run_synthesis,OUT,TOP,SOURCES,SDC,PARAMETERS,KEPT_MODULES)
run_synthesis = mkdir -p $1 && \
  SYNTH_TOP=$2 SYNTH_OUT=$1 SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS='$(LIBS_slow)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
  SYNTH_KEEP='$6' SYNTH_PARAMETERS='$5' SYNTH_FILES='$3' \
  SYNTH_SDC=$4 SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  $(SYNTHESIS_TOOL) --run-record $1/run_record.json tools/synth.tcl > $1/synth.log 2>&1 \
  || { tail -20 $1/synth.log; exit 1; }

# Layout sessions
# A session also fails where a constraint names an object that is not
# there or is left with nothing to act on.
# $(call run_layout,SCRIPT,LOG)
unmatched_constraints := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $2 $1 > /dev/null \
  || { grep -E '^\[?(ERROR|Error)' $2 | tail -5; tail -5 $2; exit 1; }; \
  if grep -E '$(unmatched_constraints)' $2; then echo "constraints match nothing in $2"; exit 1; fi

# Reference for the equivalence check, written beside each synthesis from
# the same sources, so that a later RTL edit cannot slip between the two.
# The SRAMs are always black boxes, and a level above them adds its blocks.
# $(call run_reference,OUT,TOP,SOURCES,REMOVED_PORTS,BLOCKS)
run_reference = mkdir -p $1 && \
  $(SYNTHESIS_TOOL) ref --top $2 $(addprefix --lib ,$(LIBS_slow)) $(addprefix --blackbox ,$(SRAMS) $5) \
    $(addprefix --remove-port ,$4) --findings $1/findings.txt -o $1/ref.v $3 > $1/ref.log 2>&1 \
  || { tail -20 $1/ref.log; exit 1; }

# Equivalence of a netlist with the RTL
# The proofs run alone in CI, so they get more threads than the other steps.
EQUIVALENCE_THREADS ?= 12
EQUIVALENCE_BUDGET  ?= 1500
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs in in/ below it. Its exit
# status alone is not taken: the verdict step also fails a pass in which a
# compare point went unmatched or unproved.
run_checker = ( cd $$(realpath $1) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1 ); \
  status=$$?; grep -v 'search is at work' $1/check.log | tail -4 | cut -c 1-400; \
  python3 tools/equivalence_job.py verdict --report $1/report.json --status $$status

# Against the RTL
# The checker takes the synthesis stages in STAGES as intermediate points
# where synthesis wrote them, which keeps its work the same at any thread
# count. Without them it searches on its own, and how far it gets then
# depends on the thread count.
# $(call run_equivalence,FOLDER,TOP,REFERENCE,NETLIST,STAGES,CONSTANTS,JOB_OPTIONS)
run_equivalence = rm -rf $1 && mkdir -p $1/in && \
  cp $3/ref.v $3/ref.v.boxes $3/findings.txt $1/in/ && \
  cp $4 $1/in/net.v && cp -r $5 $1/in/stages && \
  python3 tools/equivalence_job.py job --top $2 --libs '$(LIBS_slow)' --constants '$6' $7 \
    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) --findings $1/in/findings.txt > $1/job.yaml && \
  $(run_checker)

# Between two netlists of one block, such as synthesis and placement
# A level above the slices gives their Liberty view in LIBS, so that they
# are compared at their pins, and its job options in JOB_OPTIONS.
# $(call run_netlist_equivalence,FOLDER,TOP,GOLDEN,CANDIDATE,CONSTANTS,LIBS,JOB_OPTIONS)
run_netlist_equivalence = rm -rf $1 && mkdir -p $1/in && \
  cp $3 $1/in/golden.v && cp $4 $1/in/net.v && \
  python3 tools/equivalence_job.py job --top $2 --golden netlist --libs '$(LIBS_slow) $6' --constants '$5' $7 \
    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) > $1/job.yaml && \
  $(run_checker)
