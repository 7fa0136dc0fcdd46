# Top power grid: rails and Metal4 straps in the spine, TopMetal2 over all
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid
#
# The partitions block Metal1 to Metal5, so the Metal4 straps stay in the
# spine. TopMetal2 runs over everything and carries the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $spine_strap_layer -width $spine_strap_width \
  -spacing $spine_strap_spacing -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid core -layer $grid_layer -width $grid_width -spacing $grid_spacing \
  -pitch $grid_pitch -offset $grid_offset
add_pdn_connect -grid core -layers [list Metal1 $spine_strap_layer]
add_pdn_connect -grid core -layers [list $spine_strap_layer $grid_layer]

# Partitions: TopMetal2 joins their TopMetal1 supply pins, nothing more
define_pdn_grid -name partitions -macro -cells $part_master
add_pdn_connect -grid partitions -layers [list $part_supply_layer $grid_layer]

pdngen

check_supplies $supply_nets

write_stage $::env(OUT)
