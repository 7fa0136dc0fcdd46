# Holds a placed level to the flow's floorplan and scan settings
#
# Run by openroad with LEVEL (part or top) and DB (a database) or DEF. Every
# check prints PASS or FAIL, and any FAIL, or a check that cannot run, gives
# a non-zero exit.
set script_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source [file join $script_dir .. flow common util.tcl]
source [file join $script_dir .. flow common scan.tcl]
source [file join $script_dir .. flow $level settings.tcl]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Run one check, so that an error inside it counts as a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "could not run ($message)"
  }
}

# Design
read_views slow
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_def $::env(DEF)
}
set core [[block] getCoreArea]
set die [[block] getDieArea]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_core_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}]
}

proc pin_edge {box} {
  set die [[block] getDieArea]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# Utilization
check utilization {
  set cells 0.0
  set blocks 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {[is_core_cell $inst]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$utilization_basis eq "core"} {
    set percent [expr {100.0 * ($cells + $blocks) / $core_area}]
    set basis "cells and macros over the core"
  } else {
    set rows 0.0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set percent [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
    set basis "cells over the rows"
  }
  lassign $utilization_band low high
  verdict utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %s, band %s to %s%%" $percent $basis $low $high]
}

# Macro orientation and pin side
#
# A macro is never turned by 90 degrees, and its pin edge faces its logic:
# the settings give the orientation that does so for each macro and side.
proc expected_orientation {inst} {
  set box [$inst getBBox]
  set die [[block] getDieArea]
  set side [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "west" : "east"}]
  foreach rule $::macro_orientation {
    lassign $rule pattern rule_side orientation
    if {[string match $pattern [$inst getName]] && ($rule_side eq "*" || $rule_side eq $side)} {
      return $orientation
    }
  }
  return "none planned"
}

check "macro orientation" {
  set problems {}
  set count 0
  foreach inst [macros] {
    incr count
    set orient [$inst getOrient]
    set expected [expected_orientation $inst]
    if {$orient ni {R0 MX MY R180}} {
      lappend problems "[$inst getName] turned ($orient)"
    } elseif {$orient ne $expected} {
      lappend problems "[$inst getName] $orient, pins facing the logic need $expected"
    }
  }
  if {$count == 0} {
    lappend problems "no macros found"
  }
  verdict "macro orientation" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$count macros, none turned, pins toward the logic"}]
}

# Keep-outs
check "macro halos" {
  set problems {}
  lassign $macro_halo halo_x halo_y
  set margin_x [dbu $halo_x]
  set margin_y [dbu $halo_y]
  set boxes {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend boxes [$inst getName] [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                                        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  foreach inst [[block] getInsts] {
    if {![is_core_cell $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach {name keep_out} $boxes {
      lassign $keep_out x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend problems "[$inst getName] inside the halo of $name"
      }
    }
  }
  foreach {name keep_out} $boxes {
    foreach inst [macros] {
      if {[$inst getName] eq $name} {
        continue
      }
      set box [$inst getBBox]
      lassign $keep_out x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend problems "[$inst getName] inside the halo of $name"
      }
    }
  }
  verdict "macro halos" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] intrusions, first: [lindex $problems 0]" : "no cell or other macro inside a macro halo ($halo_x um x, $halo_y um y)"}]
}

# Pin sides
#
# A partition's groups lie on its pin edge, west to east in the settings'
# order. The top gives each group its edge and span.
proc level_pin_rules {} {
  if {[info exists ::pin_rules]} {
    return $::pin_rules
  }
  lassign $::die_area x0 y0 x1 y1
  set rules {}
  foreach {group prefixes} $::pin_groups {
    set patterns {}
    foreach prefix $prefixes {
      lappend patterns $prefix "$prefix\\\[*"
    }
    lappend rules $group [list $patterns $::pin_side $x0 $x1 $::pin_layer]
  }
  return $rules
}

check "pin sides" {
  set problems {}
  set placed 0
  set spans {}
  foreach {group rule} [level_pin_rules] {
    lassign $rule patterns side low high layer
    set names {}
    foreach bterm [[block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          set box [$bterm getBBox]
          set pin_layer_name ""
          foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
              set pin_layer_name [[$pin_box getTechLayer] getName]
            }
          }
          if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $pin_layer_name eq ""} {
            lappend problems "[$bterm getName] is not placed"
            break
          }
          incr placed
          set edge [pin_edge $box]
          dict lappend spans $group [microns [$box xMin]]
          set position [expr {$side in {south north} ? [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                                   : [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
          if {$edge ne $side} {
            lappend problems "[$bterm getName] ($group) on the $edge edge, not $side"
          } elseif {$position < $low || $position > $high} {
            lappend problems [format "%s (%s) at %.1f um, outside %.1f to %.1f" [$bterm getName] $group $position $low $high]
          } elseif {$layer ne "" && $pin_layer_name ne $layer} {
            lappend problems "[$bterm getName] ($group) on $pin_layer_name, not $layer"
          }
          break
        }
      }
    }
    if {[llength $names] == 0} {
      lappend problems "no pin of $group"
    }
  }
  if {![info exists ::pin_rules]} {
    set previous ""
    foreach {group positions} $spans {
      set first [tcl::mathfunc::min {*}$positions]
      if {$previous ne "" && $first < $previous} {
        lappend problems "$group starts west of the group before it"
      }
      set previous [tcl::mathfunc::max {*}$positions]
    }
  }
  set total 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr total
    }
  }
  if {$placed != $total} {
    lappend problems "$placed of $total pins fall under a rule"
  }
  verdict "pin sides" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "$placed pins on their interfaces' edges"}]
}

# Routing layers
#
# No signal pin or supply shape lies above the level's layers.
check "routing layers" {
  set tech [[block] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set problems {}
  if {[lindex $signal_layers end] ne $top_layer} {
    lappend problems "signal layers [join $signal_layers -] end below or above $top_layer"
  }
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing_level [[$box getTechLayer] getRoutingLevel]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
        if {$routing_level > $limit} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          lappend problems "supply shape of [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict "routing layers" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "signals up to $top_layer, supplies up to $top_supply_layer"}]
}

# Partition abstract
#
# At the top, each partition blocks Metal1 to Metal5 whole and TopMetal1 only
# under its straps, and every south pin has a TopMetal1 column that is clear
# of those straps all the way over the partition.
if {[info exists part_master]} {
  check "partition abstract" {
    set problems {}
    set master [[[block] getDataBase] findMaster $part_master]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set covered {}
    set straps {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $covered $layer]} {
        dict set covered $layer 0.0
      }
      dict set covered $layer [expr {[dict get $covered $layer] + [microns [$box getDX]] * [microns [$box getDY]]}]
      if {$layer eq $south_pin_layer} {
        lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.999 * $area} {
        lappend problems "$layer is not blocked over the whole partition"
      }
    }
    set fraction [expr {[dict exists $covered $south_pin_layer] ? [dict get $covered $south_pin_layer] / $area : 0.0}]
    if {$fraction > $abstract_max_blocked} {
      lappend problems [format "%s blocked over %.0f%% of the partition" $south_pin_layer [expr {100 * $fraction}]]
    }
    set half_width [expr {[lindex $south_pin_size 0] / 2}]
    set pins 0
    foreach bterm [[block] getBTerms] {
      set box [$bterm getBBox]
      if {[pin_edge $box] ne "south"} {
        continue
      }
      incr pins
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach inst [insts_of_master $part_master] {
        set inst_box [$inst getBBox]
        set local [expr {$x - [microns [$inst_box xMin]]}]
        foreach strap $straps {
          lassign $strap x0 x1
          if {$local + $half_width > $x0 - 1.64 && $local - $half_width < $x1 + 1.64} {
            lappend problems "[$bterm getName] at x $x meets a strap of [$inst getName]"
          }
        }
      }
    }
    verdict "partition abstract" [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : [format "Metal1 to Metal5 blocked, %s over %.0f%%, %d south pins on clear columns" $south_pin_layer [expr {100 * $fraction}] $pins]}]
  }
}

# Scan chains
#
# Each chain is traced from its scan_in port through SCD and Q to its
# scan_out port. Every scan flop must sit on exactly one chain.
# Nets reached from a net through buffers that repair_design inserted
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc scan_loads {nets} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

check "scan chains" {
  set problems {}
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [[block] findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "chain $chain has no scan input"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set blocks {}
    set ended 0
    while {!$ended} {
      set reached [buffered_nets $net]
      foreach reached_net $reached {
        foreach out_bterm [$reached_net getBTerms] {
          if {[$out_bterm getName] eq "$scan_out_port\[$chain\]"} {
            set ended 1
          }
        }
      }
      if {$ended} {
        break
      }
      set loads [scan_loads $reached]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain breaks after [llength $flops] flops at net [$net getName] ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        set out_name [string map {scan_in scan_out} [[$load getMTerm] getName]]
        lappend blocks "[$inst getName]/$out_name"
        set out [$inst findITerm $out_name]
      } else {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend problems "chain $chain loops at [$inst getName]"
          break
        }
        dict set on_chain [$inst getName] $chain
        lappend flops $inst
        set out [$inst findITerm Q]
      }
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend problems "chain $chain stops at [$inst getName]"
        break
      }
      set net [$out getNet]
    }
    if {!$ended} {
      continue
    }
    if {[llength $flops] > 0 && [llength $blocks] == 0 &&
        [is_sync_first_stage [lindex $flops end] $sync_first_stage]} {
      lappend problems "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    set expected [expr {[dict exists $chain_blocks $chain] ? [dict get $chain_blocks $chain] : {}}]
    # The settings name each block by the scan output that the chain leaves from.
    if {[join $blocks] ne [join $expected]} {
      lappend problems "chain $chain passes through [join $blocks], planned [join $expected]"
    }
    lappend lengths [llength $flops]
  }
  # Spare flops stay off the chains, with their scan pins tied in their cluster.
  set missing 0
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] in [dict values $scan_map] && ![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
    if {[dict exists $scan_map [[$inst getMaster] getName]]} {
      lappend problems "[$inst getName] is a plain flop"
    }
  }
  if {$missing > 0} {
    lappend problems "$missing scan flops on no chain"
  }
  verdict "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "$scan_chains chains of [join $lengths {, }] flops, none ending on a synchronizer's first stage"}]
}

proc buffered_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : "[$driver getName] ([[$driver getMaster] getName])"}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "nothing"
}

# Scan enable reaches every flop and partition through buffers only
check "scan enable" {
  set problems {}
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set pin_name [expr {[[$inst getMaster] isBlock] ? $scan_enable_port : "SCE"}]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    incr count
    set source [expr {[$iterm getNet] eq "NULL" ? "nothing" : [buffered_source [$iterm getNet]]}]
    if {$source ne $scan_enable_port} {
      lappend problems "[$inst getName]/$pin_name comes from $source"
    }
  }
  if {$count == 0} {
    lappend problems "no scan enable pins"
  }
  verdict "scan enable" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "$count pins hang on $scan_enable_port through buffers"}]
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
