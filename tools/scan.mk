# Scan shift simulation of the gate-level netlists

.PHONY: scan-shift-slice scan-shift-top

SCAN_SIMULATOR := poppy
SCAN_THREADS   ?= 4
SCAN_DIR       := $(BUILD)/scan

SCAN_SLICE_NETLIST ?= $(BUILD)/bxid_slice/8_detail_place.v
SCAN_SLICE_RECORD  ?= $(BUILD)/bxid_slice/scan_chains.txt

# The top's netlist holds the slices as blocks, so a slice netlist is read
# beside it. Slice s carries chains 4s to 4s+3, and the top's own record
# already numbers its chains 16 and 17.
SCAN_TOP_NETLIST       ?= $(BUILD)/bxid/final.v
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
SCAN_TOP_RECORD        ?= $(SCAN_SLICE_RECORD)@0,4,8,12 $(BUILD)/bxid/scan_chains.txt

SCAN_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(foreach macro,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
SCAN_KIT_SOURCES := $(SCAN_CELL_MODELS) \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Trace, shift, judge
# The kit's specify blocks hold only zero delays and are left out. A
# mismatch makes the simulator exit 1, so its status is kept until the
# judge has printed the table of chains.
# $(call run_scan_shift,FOLDER,TOP,NETLISTS,RECORDS,DEFINES)
run_scan_shift = rm -rf $1 && mkdir -p $1 && \
  python3 scripts/scan_shift.py prepare --top $2 $(addprefix --netlist ,$3) \
    $(addprefix --cells ,$(SCAN_CELL_MODELS)) $(addprefix --record ,$4) --out $1 && \
  { start=$$(date +%s); \
    $(SCAN_SIMULATOR) sim tb/scan_shift_tb.sv $3 $(addprefix -v ,$(SCAN_KIT_SOURCES)) $5 \
      -f $1/plusargs.f --top scan_shift_tb --timescale 1ns/10ps -nospecify \
      --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $1/simulation.log 2>&1; \
    simulation=$$?; \
    echo "simulation exit $$simulation, $$(( $$(date +%s) - start )) s" | tee -a $1/simulation.log; \
    grep -E '^scan_shift_tb|[Ee]rror' $1/simulation.log | head -20; \
    python3 scripts/scan_shift.py judge --out $1 && [ $$simulation -eq 0 ]; }

# Each netlist gets a folder of its own, such as build/scan/slice-final
scan-shift-slice:
	$(call run_scan_shift,$(SCAN_DIR)/slice-$(basename $(notdir $(SCAN_SLICE_NETLIST))),bxid_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_RECORD),)

scan-shift-top:
	$(call run_scan_shift,$(SCAN_DIR)/top-$(basename $(notdir $(SCAN_TOP_NETLIST))),bxid,$(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST),$(SCAN_TOP_RECORD),-D SCAN_TOP)
