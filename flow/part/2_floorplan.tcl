# Partition floorplan: outline, rows, tracks and the four SRAMs
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_views slow
read_verilog $::env(NETLIST)
link_design $design

# Constraints must match the netlist before any work is done on it
read_flow_sdc $::env(SDC)

# Outline and rows
#
# The kit's cells tie their own wells, so no tap cells are placed.
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs
#
# Banks form the north row and maps a second row below it, each pair split by
# the central channel. All pins sit on the lower long edge, so every SRAM keeps
# R0 or MY and faces its logic to the south. The east ones are mirrored, which
# brings their port A control pins to the channel.
set srams [insts_of_master $sram_master]
set banks {}
set maps {}
foreach inst $srams {
  if {[string match $bank_pattern [$inst getName]]} {
    lappend banks $inst
  } else {
    lappend maps $inst
  }
}
if {[llength $srams] != 4 || [llength $banks] != 2 || [llength $maps] != 2} {
  utl::error FLW 10 "expected 2 bank and 2 map SRAMs of $sram_master, found [llength $banks] and [llength $maps] of [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set west_x $core_x0
set east_x [snap_down [expr {$core_x1 - $sram_width}] $site_width]
set bank_y [snap_down [expr {$core_y1 - $sram_height}] $row_height $core_y0]
set map_y [snap_down [expr {$bank_y - $row_gap - $sram_height}] $row_height $core_y0]

foreach row [list [list $banks $bank_y] [list $maps $map_y]] {
  lassign $row pair y
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation $sram_orient_west
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $sram_orient_east
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
  utl::info FLW 11 "[$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep-outs
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros $sram_halo

write_stage $::env(OUT)
