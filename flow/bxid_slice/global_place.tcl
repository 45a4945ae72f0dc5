# Global placement, timed at the slow corner with ideal clocks

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
