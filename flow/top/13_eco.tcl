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
# arrivals are taken by chain: the spine's registers of clk behind the root
# chain, each partition's registers as its pin's arrival plus the view's
# shortest and longest clock tree paths, and the divided clock's registers,
# whose gate sits on the port. While the spread is over the goal, a buffer
# goes at the head of the chain whose registers come earliest, as long as
# each one narrows the spread. The goal keeps 0.1 ns of the budget for what
# this estimate leaves out: the partitions' own wires, which the view
# reduces to two figures, and the wires of the round's repair, which are
# estimated until routed.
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
#
# Buffers that go in, or come out again, leave the estimator's record of the
# nets behind the database (EST-0104 in the repair that followed), so the
# wires are extracted and read again after any edit, with a fresh estimate
# for the new nets, which have no wires yet.
set clock_edits 0

proc clock_balance {apply} {
  unset_timing_derate
  set edits $::clock_edits
  set count [balance_clock $apply]
  if {$::clock_edits != $edits} {
    extract_corners balanced_$::round
  } else {
    read_flow_sdc $::env(SDC)
  }
  return $count
}

# Late rises at the slow corner, counted from the clock port, as a {low high}
# pair for each chain: root, each partition, and divided for the registers
# of the generated clocks.
proc clock_window {} {
  set divided {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set divided [get_full_name $pin] 1
      }
    }
  }
  set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set values {root {} divided {}}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set label [expr {[dict exists $divided [get_full_name $pin]] ? "divided" : "root"}]
    dict lappend values $label [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  set paths [view_clock_paths]
  foreach inst [insts_of_master $::part_master] {
    set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $origin}]
    dict set values [$inst getName] [list [expr {$arrival + [dict get $paths min]}] [expr {$arrival + [dict get $paths max]}]]
  }
  if {[llength [dict get $values root]] == 0 || [dict size $values] < 3} {
    utl::error FLW 221 "no spine or partition clock pins to balance"
  }
  set window {}
  dict for {label list} $values {
    if {[llength $list] > 0} {
      dict set window $label [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    }
  }
  return $window
}

# The spread, with one chain's registers later by a delay
proc window_spread {window {label ""} {delay 0.0}} {
  set lows {}
  set highs {}
  dict for {name pair} $window {
    set shift [expr {$name eq $label ? $delay : 0.0}]
    lappend lows [expr {[lindex $pair 0] + $shift}]
    lappend highs [expr {[lindex $pair 1] + $shift}]
  }
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# The chain whose registers come earliest, or "" if that is the divided clock
proc earliest_chain {window} {
  set best ""
  set low 1e9
  dict for {name pair} $window {
    if {[lindex $pair 0] < $low} {
      set low [lindex $pair 0]
      set best $name
    }
  }
  return [expr {$best eq "divided" ? "" : $best}]
}

# One more buffer between the clock port and a chain's head
proc extend_chain {label} {
  set port_net [[[block] findBTerm clk] getNet]
  set head ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_${label}_* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq ""} {
    utl::error FLW 222 "no $label chain buffer on [$port_net getName]"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::clock_buffer_master] \
    clkbuf_${label}_eco_$::clock_buffers]
  set net [odb::dbNet_create [block] clknet_${label}_eco_$::clock_buffers]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $net
  [$head findITerm A] connect $net
  lassign [$head getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::clock_buffers
  incr ::clock_edits
  return $inst
}

proc remove_chain_buffer {inst} {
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
  incr ::clock_edits
}

proc report_window {window label} {
  set report [open $::env(REPORT) a]
  puts $report [format "clock window %s, slow, late rise, spread %.3f ns (goal %.2f ns):" \
    $label [window_spread $window] $::clock_spread_goal]
  dict for {name pair} $window {
    puts $report [format "  %-8s %.3f to %.3f ns" $name {*}$pair]
  }
  close $report
}

# Buffers go on one at a time, each measured with its new nets still
# unrouted. The check alone guesses from the last stage measured whether a
# buffer would narrow the spread.
proc balance_clock {apply} {
  set window [clock_window]
  set spread [window_spread $window]
  report_window $window [expr {$apply ? "before balance" : "on the extracted wires"}]
  if {$spread <= $::clock_spread_goal} {
    return 0
  }
  if {!$apply} {
    set label [earliest_chain $window]
    return [expr {$label ne "" && [window_spread $window $label $::clock_stage] < $spread - 0.005}]
  }
  set added {}
  while {[llength $added] < 12 && $spread > $::clock_spread_goal} {
    set label [earliest_chain $window]
    if {$label eq ""} {
      break
    }
    set inst [extend_chain $label]
    set next [clock_window]
    set next_spread [window_spread $next]
    utl::info FLW 224 [format "a buffer on the %s chain: spread %.3f ns to %.3f ns" $label $spread $next_spread]
    if {$next_spread > $spread - 0.002} {
      remove_chain_buffer $inst
      break
    }
    set ::clock_stage [expr {[lindex [dict get $next $label] 0] - [lindex [dict get $window $label] 0]}]
    set window $next
    set spread $next_spread
    lappend added $label
  }
  report_window $window "after [llength $added] buffers at chain heads ([join $added {, }]), new nets unrouted"
  return [llength $added]
}

source [file join [file dirname [info script]] .. common eco.tcl]
