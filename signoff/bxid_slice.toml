# Sambre-BXID slice partition
include = "signoff/bxid_slice.limits.toml"
design = "designs/bxid_slice.json"

[files]
synth = "build/synth/bxid_slice/bxid_slice.v"
def = "build/bxid_slice/12_finish.def"
gds = "build/bxid_slice/bxid_slice.gds"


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

[[mode]]
name = "func"
sdc = ["constraints/bxid_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxid_slice_shift.sdc"]

# The ingest queues have 19 entries behind 5-bit pointers. From a start
# state with a pointer past the last entry, which no reset or operation
# reaches, the RTL's writes and reads of that entry and synthesis's decode
# differ, so the RTL comparison fails on the queues' registers and on what
# they feed. The project's proof of the synthesized slice against the RTL
# (make equivalence-slice-rtl) proves them.
[[retimed]]
registers = ["u_front.u_hit_ingest.*"]
reason = "19-entry ingest queues: out-of-range pointer states, unreachable from reset, differ between the RTL and synthesis's decode; proved by the project's own equivalence proof of the synthesized slice"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the partition, derived from the top's data flow
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["row_*", "col_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "crossing_number"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*", "alert"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rst_n", "slice_index"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 4.0]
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
names = ["cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "no slice register has bits 31:30; a write ignores them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes already selected from the top in test mode and its clock gates take scan_en, so the slice has no use for test_mode; the port keeps the four copies' scan interface uniform"
