# Top repair on extracted parasitics of the routed wires
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] .. common balance.tcl]

# The global router merges a block's obstructions on one layer into their
# bounding box, which would close TopMetal1 over each partition, so the
# partitions count as plain cells while it runs, as at global route.
proc router_view {open} {
  [[ord::get_db] findMaster $::part_master] setType [expr {$open ? "CORE" : "BLOCK"}]
}

# Antennas that the router cannot count, as at global route, now on the
# routed wires. The diodes go beside partition pins in the spine's rows. On
# routed wires the ratio with the hidden part added matched the kit's strict
# deck within 0.01 in release 1.1, so a margin of 2% is enough.
proc antenna_edits {} {
  return [hidden_antenna_diodes 0.02 {*}[spine_rows] antenna_routed_${::round}_]
}

# Clock balance on the routed wires
#
# The tree stage balances the spine's register tree against the partitions'
# clock pins on placement estimates. Extracted, the register tree of the
# release 1.1 candidate came out 0.25 ns faster than estimated and the
# partitions' chains 0.05 ns slower, so its earliest spine registers sat
# 0.630 ns ahead of the latest partition register at the slow corner (run
# 024). Here, on the extracted wires, the arrivals are taken by chain: the
# spine's registers of clk behind the root chain, each partition's registers
# as its pin's arrival plus the view's shortest and longest clock tree paths,
# and the divided clock's registers, whose gate sits on the port.
#
# Only a later clock for the chain whose registers come earliest narrows the
# spread, and the delay that it adds should fit the gap. Each approved buffer
# is tried as a new buffer in front of that chain's head, which adds 0.09 ns
# (sg13g2_buf_8) to 0.13 ns on the release 1.1 top, and, if the head is one
# that this stage put in before, as that head's drive, a step of 0.02 to
# 0.04 ns. Both drive only a stub, so every other wire keeps its extracted
# figures. The trial that leaves the narrowest spread stays, and the balance
# stops once none narrows it by more than 2 ps.
#
# The flat spread should come to 0.45 ns at most, and the goal keeps 0.05 ns
# of that for what this estimate leaves out: the partitions' own wires, which
# the view reduces to two figures, and the wires of the round's repair and of
# the new buffers, which are estimated until routed. With the partitions'
# views of release 1.1, whose own spread is 0.476 ns, the goal cannot be
# met, and the balance stops when no trial narrows the spread.
set clock_spread_goal 0.4
set clock_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set part_paths [list [view_latency slow min] [view_latency slow max]]

# Spine subtrees
#
# The chains can only move the spine's register tree as a whole, and its own
# arrivals spread over 0.459 ns in run 028 (0.431 ns in run 027), with the
# stream FIFO words of u_drain and some xbar slots, each behind its own clock
# gate, up to 0.15 ns ahead of the rest. So after the chains, the spine's
# own subtrees are balanced as the partition's are (flow/common/balance.tcl),
# into a window that ends 0.02 ns after the latest partition register by its
# view and reaches 0.35 ns before it. The flat check found the latest
# partition register 0.04 ns after the view's figure in run 028, so the flat
# spread should come to about 0.39 ns. A stage adds about 0.1 ns at the slow
# corner, and an early subtree gets one from 0.02 ns ahead of the window,
# since the window's late side has room for the overshoot. In a trial on run
# 028's routed top, with the spine's balance still ahead of the chains', 28
# edits over three rounds took the spine from 2.994 to 3.449 ns to 3.057 to
# 3.434 ns, and the flat check's slow spread from 0.485 to 0.406 ns. In the
# order below, run 029 made 22 edits, for 3.054 to 3.442 ns and a flat
# spread of 0.410 ns.
set balance_drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_long_wire 100.0
set balance_weak_slew 0.1
set balance_sinks 64
set balance_stage_gap 0.02
set balance_stages 0
set balance_moves {}
set spine_reach 0.35

# Arrivals from the clock port and slews of the spine's registers of clk
proc spine_sinks {} {
  set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set sinks {}
  set ::sink_slews {}
  foreach pin [top_registers clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks $iterm [expr {[get_property $pin arrival_max_rise] - $origin}]
    dict set ::sink_slews $iterm [get_property $pin slew_max]
  }
  return $sinks
}

# With apply, the edits are made, the wires extracted again, and the count
# returned; without, the count of edits that would be made.
proc spine_balance {apply} {
  set latest -1e9
  dict for {name pair} [clock_window] {
    if {$name ni {root divided}} {
      set latest [expr {max($latest, [lindex $pair 1])}]
    }
  }
  set window_low [expr {$latest - $::spine_reach}]
  set window_high [expr {$latest + 0.02}]
  set sinks [spine_sinks]
  set values [lsort -real [dict values $sinks]]
  set edits [balance_subtrees [subtree_spans $sinks] $window_low $window_high {} $apply]
  set line [format "spine registers %d, %.3f to %.3f ns, window %.3f to %.3f ns, %d subtree edits%s" \
    [llength $values] [lindex $values 0] [lindex $values end] $window_low $window_high $edits \
    [expr {$apply ? "" : " to make"}]]
  utl::info FLW 225 $line
  set report [open $::env(REPORT) a]
  puts $report $line
  close $report
  if {$apply && $edits > 0} {
    extract_corners spine_$::round
    unset_timing_derate
  }
  return $edits
}

# The spread is judged as the flat check judges it: arrivals from the clock
# port, without the OCV derates, which are put back afterwards.
#
# Trial buffers go in and come out again through the resizer, which
# estimates the nets it changed from placement, so its record of the nets
# stays in step with the database and the repair that follows needs no new
# extraction. Buffers made in the database directly had left that record
# behind (EST-0104 in the repair after the balance).
#
# The chains go first, on the extracted wires. The spine's edits take the
# wires off the nets that they change, and until those are routed again the
# placement estimate reads them light: in a trial on run 028's routed top,
# the spine's earliest register read 2.955 ns just after the first round's
# edits, against 2.994 ns before them and 3.034 ns once routed.
proc clock_balance {apply} {
  unset_timing_derate
  set count [balance_clock $apply]
  if {$apply || $count == 0} {
    incr count [spine_balance $apply]
  }
  read_flow_sdc $::env(SDC)
  return $count
}

# Late rises at the slow corner, counted from the clock port, as a {low high}
# pair for each chain: root, each partition, and divided for the registers
# of the generated clocks.
proc clock_window {} {
  set origin [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set values {root {} divided {}}
  foreach pin [top_registers clk] {
    dict lappend values root [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach pin [top_registers [get_name $clock]] {
        dict lappend values divided [expr {[get_property $pin arrival_max_rise] - $origin}]
      }
    }
  }
  lassign $::part_paths shortest longest
  foreach inst [insts_of_master $::part_master] {
    set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $origin}]
    dict set values [$inst getName] [list [expr {$arrival + $shortest}] [expr {$arrival + $longest}]]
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

proc window_spread {window} {
  set lows {}
  set highs {}
  dict for {name pair} $window {
    lappend lows [lindex $pair 0]
    lappend highs [lindex $pair 1]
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

# A chain's first buffer, on the port's net
proc chain_head {label} {
  set port_net [[[block] findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_${label}_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 222 "no $label chain buffer on [$port_net getName]"
}

# A new buffer of the given master at a chain's head, or, with resize, the
# head buffer given that master, in its place. Returns the master that the
# head had before, or "" for a new buffer. A resized head's net loses its
# wire, which the round routes again.
proc edit_chain {label master resize} {
  set head [chain_head $label]
  if {!$resize} {
    extend_chain $head ${label}_eco_ $master
    return ""
  }
  set before [[$head getMaster] getName]
  set location [$head getLocation]
  remove_buffers [$head getName]
  extend_chain [chain_head $label] ${label}_eco_ $master $location
  return $before
}

proc undo_edit {label before} {
  if {$before ne ""} {
    edit_chain $label $before 1
    return
  }
  remove_buffers [[chain_head $label] getName]
}

# The trial at a chain's head that leaves the narrowest spread, as
# {master resize spread}. Resizing is tried only where allowed and on this
# stage's own buffers.
proc best_edit {label allow_resize} {
  set head [chain_head $label]
  set current [[$head getMaster] getName]
  set resizes 0
  if {$allow_resize && [string match clkbuf_${label}_eco_* [$head getName]]} {
    lappend resizes 1
  }
  set best {}
  foreach resize $resizes {
    foreach master $::clock_masters {
      if {$resize && $master eq $current} {
        continue
      }
      set before [edit_chain $label $master $resize]
      set spread [window_spread [clock_window]]
      undo_edit $label $before
      if {$best eq "" || $spread < [lindex $best 2]} {
        set best [list $master $resize $spread]
      }
    }
  }
  return $best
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

# With apply, the best trial stays each time, up to 12 a round, and the
# count of edits is returned. Without, new buffers alone are tried, which
# leave every routed wire in place, and they tell whether an edit would
# narrow the spread (1) or not (0).
proc balance_clock {apply} {
  set window [clock_window]
  set spread [window_spread $window]
  report_window $window [expr {$apply ? "before balance" : "on the extracted wires"}]
  set edits {}
  while {[llength $edits] < 12 && $spread > $::clock_spread_goal} {
    set label [earliest_chain $window]
    if {$label eq ""} {
      break
    }
    lassign [best_edit $label $apply] master resize next_spread
    set action [expr {$resize ? "head resized to" : "new head"}]
    utl::info FLW 224 [format "%s chain, %s %s: spread %.3f ns to %.3f ns" $label $action $master $spread $next_spread]
    if {$next_spread > $spread - 0.002} {
      break
    }
    if {!$apply} {
      return 1
    }
    edit_chain $label $master $resize
    set window [clock_window]
    set spread [window_spread $window]
    lappend edits "$label $action $master"
  }
  if {!$apply} {
    return 0
  }
  report_window $window "after [llength $edits] edits at chain heads ([join $edits {, }]), new nets unrouted"
  return [llength $edits]
}

source [file join [file dirname [info script]] .. common eco.tcl]
