# Verification checks: RTL coverage of both levels, the reset checks, the
# slice's other-drop count and the envelope of the mean-timer setting

.PHONY: coverage coverage-top coverage-slice reset-check reset-start drop-count crossing-order envelope envelope-on envelope-off

VERIFY_THREADS ?= 4

include tools/verify.mk

# Coverage of the testbench runs on the RTL
coverage: coverage-top coverage-slice

coverage-top:
	signoff run signoff/bxid.toml -j $(VERIFY_THREADS) --out build/signoff/coverage_top --only design,bench,coverage

coverage-slice:
	signoff run signoff/bxid_slice.toml -j $(VERIFY_THREADS) --out build/signoff/coverage_slice --only design,bench,coverage

# Four-state reset check
# The kit's SRAM and cell models are read as they are, with every register
# and memory word unknown at the start. FUNCTIONAL selects the SRAM models'
# behavioural core. RESET_CHECK_RTL and RESET_CHECK_BENCH may name other
# copies of the sources or the testbench.
RESET_CHECK_OUT   ?= build/verif/reset_check
RESET_CHECK_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bxid.json"))["files"]))')
RESET_CHECK_BENCH ?= tb/bxid_reset_tb.sv
RESET_CHECK_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CHECK_MODELS := $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                      $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_CHECK_CELLS := $(RESET_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(RESET_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

reset-check:
	rm -rf $(RESET_CHECK_OUT)
	mkdir -p $(RESET_CHECK_OUT)
	printf '%s\n' $(RESET_CHECK_RTL) $(RESET_CHECK_MODELS) $(RESET_CHECK_BENCH) > $(RESET_CHECK_OUT)/sources.f
	$(call run_four_state,$(RESET_CHECK_OUT),bxid_reset_tb,$(RESET_CHECK_OUT)/sources.f,$(RESET_CHECK_CELLS),FUNCTIONAL)
	grep -q '^RESET CHECK PASS' $(RESET_CHECK_OUT)/simulation.log

CI_CHECKS += coverage reset-check reset-start drop-count crossing-order crossing-window

# Resets of the minimum length from a random start state
# Each seed draws a new start state and runs three orders: the two resets
# together, and each alone, the AXI reset first or the core reset first.
# RESET_START_RTL may name a copy of the sources.
RESET_START_OUT   ?= build/verif/reset_start
RESET_START_RTL   ?= $(RESET_CHECK_RTL)
RESET_START_SEEDS ?= 1 2 3 4 5 6 7 8
RESET_START_CASE  ?= overlap
RESET_START_ORDERS := together axi_first core_first

reset-start:
	rm -rf $(RESET_START_OUT)
	mkdir -p $(RESET_START_OUT)
	printf '%s\n' $(RESET_START_RTL) $(RESET_CHECK_MODELS) tb/bxid_reset_start_tb.sv > $(RESET_START_OUT)/sources.f
	failed=0; \
	for seed in $(RESET_START_SEEDS); do for order in $(RESET_START_ORDERS); do \
	  run=$(RESET_START_OUT)/$$order-$$seed; mkdir -p $$run; \
	  if ( $(call run_random_start,$$run,bxid_reset_start_tb,$(RESET_START_OUT)/sources.f,$(RESET_CHECK_CELLS),FUNCTIONAL,bxid,$$seed,+order=$$order +case=$(RESET_START_CASE)) ) \
	    && grep -q '^RESET START PASS' $$run/simulation.log; then echo "pass  $$order seed $$seed"; \
	  else echo "FAIL  $$order seed $$seed"; failed=$$((failed + 1)); fi; \
	done; done; \
	echo "$$failed failed"; test $$failed -eq 0

# Order of hits and crossing numbers at the slice ports
# Random waits, small steps and restarts at the pins, with the slices' room
# flags drawn at random. Every hit's place in the crossing sequence at the
# ports is compared with its place at the pins, and the windows closed
# between hits and in all must agree. CROSSING_ORDER_RTL may name a copy.
CROSSING_ORDER_OUT   ?= build/verif/crossing_order
CROSSING_ORDER_RTL   ?= rtl/top/hit_input.sv rtl/top/hit_gate.sv rtl/top/crossing_pins.sv rtl/top/crossing_input.sv
CROSSING_ORDER_SEEDS ?= 1 2 3 4 5 6

crossing-order:
	rm -rf $(CROSSING_ORDER_OUT)
	mkdir -p $(CROSSING_ORDER_OUT)
	printf '%s\n' $(CROSSING_ORDER_RTL) tb/crossing_order_tb.sv > $(CROSSING_ORDER_OUT)/sources.f
	failed=0; \
	for seed in $(CROSSING_ORDER_SEEDS); do \
	  run=$(CROSSING_ORDER_OUT)/seed-$$seed; mkdir -p $$run; \
	  if ( $(call run_bench,$$run,crossing_order_tb,$(CROSSING_ORDER_OUT)/sources.f,,,+seed=$$seed) ) \
	    && grep -q '^BENCH PASS' $$run/simulation.log; then echo "pass  seed $$seed: $$(grep '^crossing order' $$run/simulation.log)"; \
	  else echo "FAIL  seed $$seed"; grep -m5 '^ERROR' $$run/simulation.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

# The crossing pins' restart flag against the specification's rule
# A proof over every pair of crossing numbers in the orbit, in the states
# reached after two clock edges. CROSSING_WINDOW_RTL may name a copy.
CROSSING_WINDOW_OUT ?= build/verif/crossing_window
CROSSING_WINDOW_RTL ?= rtl/top/crossing_pins.sv

crossing-window:
	rm -rf $(CROSSING_WINDOW_OUT)
	mkdir -p $(CROSSING_WINDOW_OUT)
	printf '%s\n' $(CROSSING_WINDOW_RTL) tb/crossing_window_check.sv > $(CROSSING_WINDOW_OUT)/sources.f
	printf '%s\n' 'read_slang -f $(CROSSING_WINDOW_OUT)/sources.f --top crossing_window_check' \
	  'proc' 'flatten' 'opt' 'sat -verify -seq 3 -prove-skip 2 -prove ok 1 crossing_window_check' \
	  > $(CROSSING_WINDOW_OUT)/proof.ys
	yosys -q -l $(CROSSING_WINDOW_OUT)/proof.log $(CROSSING_WINDOW_OUT)/proof.ys > /dev/null
	grep -q 'no model found: SUCCESS' $(CROSSING_WINDOW_OUT)/proof.log
	@echo "crossing window: proved for every pair of crossing numbers"

# Other-drop count of the slice under a flood of bad-wire overlap words
# Same models as the reset check. DROP_COUNT_RTL may name another copy of the
# slice's sources.
DROP_COUNT_OUT   ?= build/verif/drop_count
DROP_COUNT_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bxid_slice.json"))["files"]))')
DROP_COUNT_BENCH ?= tb/drop_count_tb.sv

drop-count:
	rm -rf $(DROP_COUNT_OUT)
	mkdir -p $(DROP_COUNT_OUT)
	printf '%s\n' $(DROP_COUNT_RTL) $(RESET_CHECK_MODELS) $(DROP_COUNT_BENCH) > $(DROP_COUNT_OUT)/sources.f
	$(call run_four_state,$(DROP_COUNT_OUT),drop_count_tb,$(DROP_COUNT_OUT)/sources.f,$(RESET_CHECK_CELLS),FUNCTIONAL)
	grep '^DROP COUNT' $(DROP_COUNT_OUT)/simulation.log
	grep -q '^DROP COUNT PASS' $(DROP_COUNT_OUT)/simulation.log

# Operating envelope of the mean-timer setting
# One testbench run for each setting of MEANTIMER, each replaying its model
# case of phases with shorter and shorter track spacing in one slice. A run
# fails when a counter can't be read or a phase has no result, and passes
# with whatever spacing it measures, so the closing line is the figure.
ENVELOPE_OUT   ?= build/verif/envelope
ENVELOPE_CASES ?= tests/cases

envelope: envelope-on envelope-off

envelope-on envelope-off: envelope-%:
	rm -rf $(ENVELOPE_OUT)/$*
	mkdir -p $(ENVELOPE_OUT)/$*
	printf '%s\n' $(RESET_CHECK_RTL) $(RESET_CHECK_MODELS) tb/bxid_tb.sv > $(ENVELOPE_OUT)/$*/sources.f
	$(call run_bench,$(ENVELOPE_OUT)/$*,bxid_tb,$(ENVELOPE_OUT)/$*/sources.f,$(RESET_CHECK_CELLS),FUNCTIONAL,+test=envelope +case=envelope_$* +cases=$(ENVELOPE_CASES))
	grep -q '^BENCH PASS' $(ENVELOPE_OUT)/$*/simulation.log
	grep '^ENVELOPE MEANTIMER' $(ENVELOPE_OUT)/$*/simulation.log
