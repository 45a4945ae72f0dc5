# Scan chains stitched by placement
#
# Every scan data pin is open until here, so the constraints are held to
# every endpoint only from this stage on.

stitch_scan_chains sg13g2_sdf* $scan_chains scan_in scan_out $lockup_latch $tie_high $scan_band
require_constrained
