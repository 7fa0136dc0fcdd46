# mps_top sign-off constraints, functional mode

# functional mode
# Scan is off in operation: scan_en and test_mode are held low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the divider's clock gate under its enable and the reset
# synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mps_top.sdc]

# scan data
# With scan_en low no flop takes its scan input, and nothing outside reads the
# chain outputs in operation, so neither scan pin has a functional path.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out only follows the last flop of each chain in operation, and no
# receiver samples it then.
set_false_path -to [get_ports {scan_out[*]}]
