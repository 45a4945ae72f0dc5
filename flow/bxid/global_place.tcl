# Global placement, timed at the slow corner with ideal clocks

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# The regions have done their work once the units stand beside their pins.
# Repair buffers belong to no unit, and the legalizer would keep them out of
# every region, so the regions are removed before any repair.
foreach group [[block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers and long nets
# The top's nets run up to a die side, and the reset fans out to every
# register, so the estimate means little before they are buffered.
estimate_parasitics -placement
buffer_ports
repair_design
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
