# Top detailed route
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The detailed router takes twice the stages' threads.
set route_threads 8
set_thread_count $route_threads

read_stage $::env(IN)
set_routing_layers -signal [join $signal_layers -]

# Spine straps clear of the partition pins
#
# The spine's Metal4 straps end at the top row, some of them 0.24 um short of
# a north partition's edge, and where a partition's Metal4 pin sits over such
# an end the router can reach it from nowhere. Those strap ends are cut back
# by a row and a half, with their vias, and the grid is checked again below.
set strap_clearance 5.0
set strap_layer_db [[[block] getTech] findLayer $spine_strap_layer]
set clearance [dbu $strap_clearance]
set margin [dbu 0.5]
set edge_pins {}
foreach part [insts_of_master $part_master] {
  set part_box [$part getBBox]
  foreach iterm [$part getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] <= [$part_box yMin]} {
      lappend edge_pins [list [$pin_box xMin] [$pin_box xMax] [$part_box yMin] below]
    } elseif {[$pin_box yMax] >= [$part_box yMax]} {
      lappend edge_pins [list [$pin_box xMin] [$pin_box xMax] [$part_box yMax] above]
    }
  }
}

set trimmed 0
foreach net_name $supply_nets {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer_db} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach pin $edge_pins {
        lassign $pin pin_x0 pin_x1 edge side
        if {$x0 >= $pin_x1 + $margin || $x1 <= $pin_x0 - $margin} {
          continue
        }
        if {$side eq "below" && $y1 > $edge - $clearance && $y0 < $edge} {
          set y1 [expr {$edge - $clearance}]
        } elseif {$side eq "above" && $y0 < $edge + $clearance && $y1 > $edge} {
          set y0 [expr {$edge + $clearance}]
        }
      }
      if {$y0 == [$box yMin] && $y1 == [$box yMax]} {
        continue
      }

      # Vias of the cut-off end go with it.
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMax] <= $x0 || [$via xMin] >= $x1} {
          continue
        }
        if {[$via yMax] > $y1 || [$via yMin] < $y0} {
          if {[$via yMin] < [$box yMax] && [$via yMax] > [$box yMin]} {
            odb::dbSBox_destroy $via
          }
        }
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $strap_layer_db $x0 $y0 $x1 $y1 $shape
      incr trimmed
    }
  }
}
utl::info FLW 221 "$trimmed spine straps cut back from partition pins"
check_supplies $supply_nets

detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1

# Antennas on the final wires
#
# The detailed router moves some wires to other layers, which can break a
# ratio that global routing met. Diodes go beside those gates and their nets
# are routed again.
set antenna_rounds 3
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1
}
global_connect
check_supplies $supply_nets

set violations [detailed_route_num_drvs]
utl::info FLW 220 "$violations routing violations"

write_stage $::env(OUT)
