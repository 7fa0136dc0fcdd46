# Partition timing model of one corner, in a session of its own
#
# With several corners loaded the fast model takes the slow clock-to-output.
# The SDC is the functional mode's, so scan_en and test_mode are held low and
# the model has no arc through the reset bypass. The flow SDC that it sources
# leaves out set_driving_cell when ::timing_views is set, since
# write_timing_model would count the clock port's driver into every arc.
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(CORNER)
read_views $corner
read_db $::env(IN)

set ::timing_views 1
read_flow_sdc $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
