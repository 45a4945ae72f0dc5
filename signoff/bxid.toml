# Sambre-BXID top level
include = "signoff/bxid.limits.toml"
design = "designs/bxid.json"
# Every tool's time-out four times the default, for the extra rules on the
# 13 mm2 die
patience = 4

[files]
synth = "build/bxid/synth/bxid.v"
def = "build/bxid/10_finish.def"
gds = "build/bxid/bxid.gds"


# Corners: every corner times the kit's standard-cell library in libs.ref,
# the one that synthesis and layout use, with sign-off's extraction at that
# corner's RC (max at slow, min at fast)
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "bxid_slice"
lef = "build/bxid_slice/views/bxid_slice.lef"
gds = "build/bxid_slice/bxid_slice.gds"
lib = { slow = "build/bxid_slice/views/bxid_slice_slow.lib", typical = "build/bxid_slice/views/bxid_slice_typ.lib", fast = "build/bxid_slice/views/bxid_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bxid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxid_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Test ports, clock and resets
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 20

[[timing.port]]
name = ["clk", "rst_n", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The flow platform's technology LEF lacks the top via arrays of the grid
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch, added with the chains"

[[allow]]
what = "unread_input"
names = ["hit0_data[26]", "hit0_data[27]", "hit0_data[28]", "hit0_data[29]", "hit0_data[30]", "hit0_data[31]",
         "hit1_data[26]", "hit1_data[27]", "hit1_data[28]", "hit1_data[29]", "hit1_data[30]", "hit1_data[31]"]
reason = "hit bits 31:26 are reserved in the hit word and are dropped at the inputs"

# Resets
[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_root.axi_retime_n", "u_clock_root.u_axi_sync.reset_out_n", "u_clock_root.u_axi_sync.stage", "u_clock_root.u_divider_sync.reset_out_n", "u_clock_root.u_divider_sync.stage"]
modes = ["func"]
reason = "the AXI reset is asynchronous at its pin and reaches only its own synchronizer and the divider's, whose clear needs both resets"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at its pin and reaches only its synchronizers, then the retiming flops to every slice and the top's core logic"

# The top runs the kit's extra rules too, as the slice does: on the final
# layout both rule sets end in about 21 minutes.
[decks]
extra_rules = true
