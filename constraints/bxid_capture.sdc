# Sambre-BXID top level, scan capture mode
#
# Capture is the cycle between two shifts: test_mode stays high, so every
# register runs on clk and every reset comes from its pin, while scan_en is
# low and each flop takes its functional input. The sign-off command knows
# only func and shift, so this mode is timed by the project's flat timing.

source [file join [file dirname [info script]] bxid_shift.sdc]

# Capture holds scan_en low, so the functional paths are timed on the
# shift clock.
set_case_analysis 0 [get_ports scan_en]
