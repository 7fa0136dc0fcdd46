# Clock subtree balance on the extracted wires, for both levels
#
# The caller has read util.tcl and its level's settings (max_fanout). It
# sets balance_drives (the tree's buffers, weakest first), balance_long_wire,
# balance_weak_slew, balance_sinks, balance_stage_gap, and balance_stages and
# balance_moves to their starting values, and fills ::sink_slews with the
# slow-corner slew of every sink that it measures (a dict from iterm to ns).

# Worst slew on the sinks that a leaf buffer drives, or -1 if it drives
# other buffers
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![dict exists $::sink_slews $iterm]} {
      return -1
    }
    set worst [expr {max($worst, [dict get $::sink_slews $iterm])}]
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The next tree buffer up, passing through clock gates
proc tree_parent {inst} {
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$input getNet]]
    while {$driver ne "NULL" && [[$driver getMaster] getName] ni $::balance_drives} {
      set gate_clock [$driver findITerm CLK]
      if {[$driver findITerm GCLK] eq "NULL" || $gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
        return NULL
      }
      set driver [net_driver [$gate_clock getNet]]
    }
    return $driver
  }
  return NULL
}

# Earliest and latest sink under each tree buffer
proc subtree_spans {sinks} {
  set spans {}
  foreach iterm [dict keys $sinks] {
    set arrival [dict get $sinks $iterm]
    set inst [net_driver [$iterm getNet]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ni $::balance_drives} {
      set inst [tree_parent $inst]
    }
    while {$inst ne "NULL"} {
      set name [$inst getName]
      if {[dict exists $spans $name]} {
        lassign [dict get $spans $name] low high count
        dict set spans $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
      } else {
        dict set spans $name [list $arrival $arrival 1]
      }
      set inst [tree_parent $inst]
    }
  }
  return $spans
}

# The master one drive step from an instance's, or "" where the step is not
# allowed: off the list, a weaker drive on a wire longer than
# balance_long_wire below drive 4, or a weaker drive on a buffer that drives
# other buffers or whose sinks already see balance_weak_slew.
proc drive_step {inst offset} {
  set index [expr {[lsearch $::balance_drives [[$inst getMaster] getName]] + $offset}]
  if {$index < 0 || $index >= [llength $::balance_drives]} {
    return ""
  }
  if {$offset < 0 && $index < 2 && [wire_span [[$inst findITerm X] getNet]] > $::balance_long_wire} {
    return ""
  }
  if {$offset < 0} {
    set slew [leaf_slew $inst]
    if {$slew < 0 || $slew > $::balance_weak_slew} {
      return ""
    }
  }
  return [lindex $::balance_drives $index]
}

proc step_drive {inst offset} {
  set master [drive_step $inst $offset]
  if {$master eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $master
  return 1
}

# A net whose loads change is routed again from new guides in the round.
proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  drop_wire $input
}

# A new tree buffer fed from parent, placed at x y (dbu)
proc clock_buffer {master parent x y} {
  set inst [odb::dbInst_create [block] $master clkbuf_balance_$::balance_stages]
  set net [odb::dbNet_create [block] clknet_balance_$::balance_stages]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::balance_stages
  return $net
}

proc add_stage {inst} {
  set input [$inst findITerm A]
  set parent [$input getNet]
  set master [[ord::get_db] findMaster [lindex $::balance_drives 0]]
  lassign [$inst getLocation] x y
  $input disconnect
  $input connect [clock_buffer $master $parent $x $y]
  drop_wire $parent
}

# A leaf already at the strongest drive hands the half of its sinks along
# its wire's longer axis to a twin beside them.
proc split_leaf {inst} {
  set output [[$inst findITerm X] getNet]
  set parent [[$inst findITerm A] getNet]
  if {[llength [net_loads $parent]] >= $::max_fanout} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set moved [lrange [lsort -integer -index $axis $loads] [expr {[llength $loads] / 2}] end]

  set x 0
  set y 0
  foreach load $moved {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set net [clock_buffer [$inst getMaster] $parent [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  drop_wire $output
  drop_wire $parent
  return 1
}


# Subtrees outside a window
#
# Every subtree of up to balance_sinks sinks that lies wholly outside the
# window and fits inside it once shifted is a candidate, the highest first;
# one whose ancestor or itself is in acted is passed over. A late subtree
# loses a trim or balance stage, or gets the next stronger drive on its
# highest buffer. An early one gets the next weaker drive where drive_step
# allows it, or else a stage of its own if it lies more than
# balance_stage_gap ahead of the window. With apply, the edits are made and
# their count is returned; without, the count of edits that would be made.
proc balance_subtrees {spans window_low window_high acted apply} {
  set edits 0
  set ranked {}
  dict for {name span} $spans {
    lassign $span early late count
    if {$count > $::balance_sinks} {
      continue
    }
    set inst [[block] findInst $name]
    set side ""
    if {$late > $window_high && $early - ($late - $window_high) >= $window_low - 0.02} {
      set side late
    } elseif {$early < $window_low && $late + ($window_low - $early) <= $window_high + 0.02} {
      set side early
    }
    if {$side ne "" && [dict exists $::balance_moves $name] && [dict get $::balance_moves $name] ne $side} {
      set side ""
    }
    if {$side ne ""} {
      set ancestors {}
      for {set parent [tree_parent $inst]} {$parent ne "NULL"} {set parent [tree_parent $parent]} {
        lappend ancestors [$parent getName]
      }
      lappend ranked [list [llength $ancestors] $side $inst $ancestors]
    }
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry level side inst ancestors
    set blocked [dict exists $acted [$inst getName]]
    foreach parent $ancestors {
      if {[dict exists $acted $parent]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set name [$inst getName]
    lassign [dict get $spans $name] early late
    set action ""
    if {$side eq "late"} {
      if {[string match clkbuf_trim_* $name] || [string match clkbuf_balance_* $name]} {
        set action remove
      } elseif {[drive_step $inst 1] ne ""} {
        set action stronger
      }
    } elseif {[drive_step $inst -1] ne ""} {
      set action weaker
    } elseif {$window_low - $early > $::balance_stage_gap} {
      set action stage
    }
    if {$action eq ""} {
      continue
    }
    if {$apply} {
      switch $action {
        remove {remove_stage $inst}
        stronger {step_drive $inst 1}
        weaker {step_drive $inst -1}
        stage {add_stage $inst}
      }
      dict set ::balance_moves $name $side
      utl::info FLW 141 [format "%s subtree %s at %.3f to %.3f ns" $side $name $early $late]
    }
    dict set acted $name 1
    incr edits
  }
  return $edits
}
