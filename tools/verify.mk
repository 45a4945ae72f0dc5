# Simulator commands behind the verification targets

SIMULATOR ?= poppy

# Four-state run of a testbench. The simulator exits 1 on $error or a failed
# assertion. Cell models run without their specify blocks, since the RTL only
# instantiates a few cells behind wrappers and no delays are wanted.
# $(call run_four_state,FOLDER,TOP,FILE_LIST,LIBRARY_FILES,DEFINES)
run_four_state = $(SIMULATOR) sim $(addprefix +define+,$5) -nospecify $(addprefix -v ,$4) \
    --timescale 1ns/1ps -f $3 --top $2 --seed 1 --threads $(VERIFY_THREADS) > $1/simulation.log 2>&1 \
  || { grep -E '^ERROR' $1/simulation.log | head -20; tail -3 $1/simulation.log; exit 1; }

# Two-state run from a random start: every flop and memory word of the module
# MODULE is drawn from SEED, the testbench stays in four states.
# $(call run_random_start,FOLDER,TOP,FILE_LIST,LIBRARY_FILES,DEFINES,MODULE,SEED,PLUSARGS)
run_random_start = $(SIMULATOR) sim $(addprefix +define+,$5) -nospecify $(addprefix -v ,$4) \
    --timescale 1ns/1ps -f $3 --top $2 --seed $7 --two-state=random:$7 --two-state-module $6 \
    --threads $(VERIFY_THREADS) +seed=$7 $8 > $1/simulation.log 2>&1 \
  || { grep -E '^ERROR' $1/simulation.log | head -20; tail -3 $1/simulation.log; exit 1; }

# Four-state run of a testbench with plusargs, for runs that take a case or a
# test name. $(call run_bench,FOLDER,TOP,FILE_LIST,LIBRARY_FILES,DEFINES,PLUSARGS)
run_bench = $(SIMULATOR) sim $(addprefix +define+,$5) -nospecify $(addprefix -v ,$4) \
    --timescale 1ns/1ps -f $3 --top $2 --seed 1 --threads $(VERIFY_THREADS) $6 > $1/simulation.log 2>&1 \
  || { grep -E '^ERROR' $1/simulation.log | head -20; tail -3 $1/simulation.log; exit 1; }
