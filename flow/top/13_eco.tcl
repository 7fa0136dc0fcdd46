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

# Clock balance on the routed wires
#
# The tree stage balances the spine's register tree against the partitions'
# clock pins on placement estimates. Extracted, the register tree of the
# release 1.1 candidate came out 0.25 ns faster than estimated and the
# partitions' chains 0.05 ns slower, so its earliest spine registers sat
# 0.630 ns ahead of the latest partition register at the slow corner (run
# 024), against the 0.6 ns skew budget. Here, on the extracted wires, the
# spread is taken over the spine's register clock pins and, for each
# partition, its pin's arrival plus the view's shortest and longest clock
# tree paths. Where it is over the goal, buffers go at the head of the root
# chain, which feeds every register of clk on the spine, gated or not, and
# leaves the partitions' chains and the divided clock's gate as they are. The
# goal keeps 0.1 ns of the budget for what this estimate leaves out: the
# partitions' own wires, which the view reduces to two figures, and the
# wires of the round's repair, which are estimated until routed.
set clock_spread_goal 0.5
set clock_buffer_master sg13g2_buf_8
set clock_buffers 0
set clock_stage 0.1

proc view_clock_paths {} {
  set file [open [lindex [dict get $::extra_libs slow] 0]]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 220 "no $kind clock tree path in the slow view"
    }
    dict set paths $kind $value
  }
  return $paths
}

# The spread is judged as the flat check judges it: arrivals from the clock
# port, without the OCV derates, which are put back afterwards.
proc clock_balance {apply} {
  unset_timing_derate
  set count [balance_clock $apply]
  read_flow_sdc $::env(SDC)
  return $count
}

# Late rises at the slow corner, counted from the clock port: the registers that the root chain feeds, the
# divided clock's registers, and the partitions' registers, each as a
# {low high} pair.
proc clock_window {} {
  set divided {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set divided [get_full_name $pin] 1
      }
    }
  }
  set moving {}
  set fixed {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $divided [get_full_name $pin]]} {
      lappend fixed $arrival
    } else {
      lappend moving $arrival
    }
  }
  set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set moving [lmap value $moving {expr {$value - $origin}}]
  set fixed [lmap value $fixed {expr {$value - $origin}}]
  set paths [view_clock_paths]
  set part {}
  foreach inst [insts_of_master $::part_master] {
    set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $origin}]
    lappend part [expr {$arrival + [dict get $paths min]}] [expr {$arrival + [dict get $paths max]}]
  }
  if {[llength $moving] == 0 || [llength $part] == 0} {
    utl::error FLW 221 "no spine or partition clock pins to balance"
  }
  set window {}
  foreach values [list $moving $fixed $part] {
    if {[llength $values] == 0} {
      lappend window {}
    } else {
      lappend window [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $window
}

# The spread once the root chain's registers are later by delay
proc window_spread {window delay} {
  lassign $window moving fixed part
  set lows [list [expr {[lindex $moving 0] + $delay}] [lindex $part 0]]
  set highs [list [expr {[lindex $moving 1] + $delay}] [lindex $part 1]]
  if {[llength $fixed] > 0} {
    lappend lows [lindex $fixed 0]
    lappend highs [lindex $fixed 1]
  }
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# One more buffer between the clock port and the root chain's head
proc extend_root_chain {} {
  set port_net [[[block] findBTerm clk] getNet]
  set head ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_root_* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    utl::error FLW 222 "no root chain buffer on [$port_net getName]"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::clock_buffer_master] \
    clkbuf_root_eco_$::clock_buffers]
  set net [odb::dbNet_create [block] clknet_root_eco_$::clock_buffers]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $net
  [$head findITerm A] connect $net
  lassign [$head getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::clock_buffers
  return $inst
}

# The fewest stages that bring the spread within the goal, or if none does,
# the count with the least spread, which may be none, on a guess of a stage's
# delay
proc best_count {window stage} {
  set best 0
  for {set count 1} {$count <= 8} {incr count} {
    set value [window_spread $window [expr {$count * $stage}]]
    if {$value <= $::clock_spread_goal} {
      return $count
    }
    if {$value < [window_spread $window [expr {$best * $stage}]] - 0.005} {
      set best $count
    }
  }
  return $best
}

proc report_window {window label} {
  set report [open $::env(REPORT) a]
  puts $report [format "clock window %s, slow, late rise: root chain's registers %s ns, divided clock's %s ns, partitions' %s ns, spread %.3f ns (goal %.2f ns)" \
    $label \
    [join [lmap value [lindex $window 0] {format %.3f $value}] " to "] \
    [join [lmap value [lindex $window 1] {format %.3f $value}] " to "] \
    [join [lmap value [lindex $window 2] {format %.3f $value}] " to "] \
    [window_spread $window 0.0] $::clock_spread_goal]
  close $report
}

# Buffers go on one at a time, each measured with its new nets still
# unrouted, while the spread is over the goal and each one narrows it. The
# check alone guesses the count from the last stage measured.
proc balance_clock {apply} {
  set window [clock_window]
  set spread [window_spread $window 0.0]
  report_window $window [expr {$apply ? "before balance" : "on the extracted wires"}]
  if {$spread <= $::clock_spread_goal} {
    return 0
  }
  if {!$apply} {
    return [best_count $window $::clock_stage]
  }
  set added 0
  while {$added < 8 && $spread > $::clock_spread_goal} {
    set inst [extend_root_chain]
    set next [clock_window]
    set next_spread [window_spread $next 0.0]
    if {$next_spread > $spread - 0.005} {
      set port_net [[$inst findITerm A] getNet]
      set net [[$inst findITerm X] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ::clock_buffers -1
      break
    }
    set ::clock_stage [expr {[lindex $next 0 0] - [lindex $window 0 0]}]
    set window $next
    set spread $next_spread
    incr added
  }
  report_window $window "after $added buffers at the root chain's head, new nets unrouted"
  return $added
}

source [file join [file dirname [info script]] .. common eco.tcl]
