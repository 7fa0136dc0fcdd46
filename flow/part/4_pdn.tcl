# Partition power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as pins
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
#
# The TopMetal1 straps are the partition's supply pins. The top joins them
# from TopMetal2 and routes its own signals on TopMetal1 between them.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
#
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4, so
# Metal5 stripes cross them and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

check_supplies $supply_nets

write_stage $::env(OUT)
