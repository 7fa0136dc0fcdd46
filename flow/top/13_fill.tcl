# Top filler cells, in the spine rows
#
# Plain filler only, since the kit's decap cells break M1.b beside some cells.
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies $supply_nets

write_stage $::env(OUT)
