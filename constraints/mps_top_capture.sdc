# mps_top sign-off constraints, scan capture mode

# capture mode
# scan_en low lets every flop capture its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode high keeps the divider's clock gate open and the reset
# synchronizers bypassed, as in shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mps_top_scan.sdc]
