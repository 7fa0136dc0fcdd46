# mps_part sign-off constraints, functional mode

# functional mode
# Scan is off in operation: scan_en and test_mode are held low.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the local reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mps_part.sdc]

# scan data
# The abstract's timing views keep the chain ports' arcs (::timing_views set),
# because the top decides whether its scan paths are timed.
if {![info exists ::timing_views] || !$::timing_views} {
  # With scan_en low no flop takes its scan input, so scan_in has no
  # functional path.
  set_false_path -from [get_ports {scan_in[*]}]
  # scan_out only follows the last flop of each chain in operation, and the
  # top passes it to a pin that nothing samples then.
  set_false_path -to [get_ports {scan_out[*]}]
}
