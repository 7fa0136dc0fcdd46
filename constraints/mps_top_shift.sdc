# mps_top sign-off constraints, scan shift mode

# shift mode
# scan_en high selects every flop's scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode high opens the divider's clock gate and bypasses the reset
# synchronizers, so every flop shifts on the same scan_clk edge.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mps_top_scan.sdc]
