# Partition abstract LEF for the top
#
# The partition routes Metal1 to Metal5, so those layers are blocked over
# its whole area. On TopMetal1 only its own straps are blocked, so that the
# top can route between them.
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

set raw $::env(OUT).raw
write_abstract_lef -bloat_occupied_layers $raw

# TopMetal1 straps of both supplies
set straps {}
foreach net_name $supply_nets {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [microns [$box xMin]] [microns [$box yMin]] \
                             [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  utl::error FLW 80 "no $strap_layer straps found"
}

# Rewrite the obstructions: whole area on the routing layers, straps only on
# TopMetal1.
set file [open $raw]
set text [read $file]
close $file
set obs_start [string first "  OBS" $text]
set obs_end [string first "  END" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  utl::error FLW 81 "no OBS section in $raw"
}
lassign $die_area x0 y0 x1 y1
set obs "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obs "    LAYER $layer ;\n      RECT $x0 $y0 $x1 $y1 ;\n"
}
append obs "    LAYER $strap_layer ;\n"
foreach strap $straps {
  append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$strap]
}
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text $obs_end end]"
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file
file delete $raw
utl::info FLW 82 "[llength $straps] $strap_layer obstructions in $::env(OUT)"
