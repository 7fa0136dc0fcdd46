# Partition pins on the south edge, grouped by interface
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

set groups {}
set total 0
foreach {group prefixes} $pin_groups {
  set names {}
  foreach prefix $prefixes {
    lappend names {*}[port_bits $prefix]
  }
  lappend groups $group $names
  incr total [llength $names]
}
set signal_ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$total != $signal_ports} {
  utl::error FLW 21 "pin groups hold $total of $signal_ports ports"
}

# Every group gets a share of the edge in proportion to its pins, in the
# order of the spine units that it faces.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set group_count [expr {[llength $groups] / 2}]
set usable [expr {$die_x1 - $die_x0 - 2 * $pin_edge_margin - ($group_count - 1) * $pin_group_gap}]
set x [expr {$die_x0 + $pin_edge_margin}]
foreach {group names} $groups {
  set width [expr {$usable * [llength $names] / $total}]
  spread_pins $names $pin_side $pin_layer $x [expr {$x + $width}] $pin_size 0.48
  utl::info FLW 22 [format "%-9s %3d pins from x %7.1f to %7.1f um" $group [llength $names] $x [expr {$x + $width}]]
  set x [expr {$x + $width + $pin_group_gap}]
}

write_stage $::env(OUT)
