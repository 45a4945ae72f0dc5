# One stage of a block's layout: load, run the stage's script, save

source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source $::env(FLOW_DIR)/setup.tcl

set stage $::env(STAGE)
load_design $::env(STAGE_INPUT)
apply_block_settings

source $::env(FLOW_DIR)/$::env(STAGE_SCRIPT)

save_stage $stage
report_stage $stage
