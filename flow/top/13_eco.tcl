# Top repair on extracted parasitics of the routed wires
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The global router merges a block's obstructions on one layer into their
# bounding box, which would close TopMetal1 over each partition, so the
# partitions count as plain cells while it runs, as at global route.
proc router_view {open} {
  [[ord::get_db] findMaster $::part_master] setType [expr {$open ? "CORE" : "BLOCK"}]
}

# Antennas that the router cannot count, as at global route, now on the
# routed wires. The diodes go beside partition pins in the spine's rows.
proc antenna_edits {} {
  set low [dbu [expr {$::spine_y0 + [lindex $::part_halo 1]}]]
  set high [dbu [expr {$::spine_y1 - [lindex $::part_halo 1] - $::row_height}]]
  return [hidden_antenna_diodes 0.1 $low $high antenna_routed_${::round}_]
}

source [file join [file dirname [info script]] .. common eco.tcl]
