# Partition repair on extracted parasitics of the routed wires
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common balance.tcl]

# Clock balance on the extracted wires
#
# The tree's trim works on placement estimates, which read some long gated
# branches 0.3 ns short: release 1.1's GROUP register 10 came out 0.5 ns
# after the earliest lane FIFO entries once routed. So each round measures
# every register and SRAM clock pin at the slow corner and moves whole
# subtrees that lie outside a window round the median. A late subtree loses
# a trim stage or gets the next stronger drive on its highest buffer, and an
# early one the next weaker drive, or a stage of its own where the wire is
# too long for a weaker drive.
set balance_goal 0.2
set balance_drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_long_wire 100.0
set balance_stages 0

# Sign-off holds clock-pin slew to 150 ps at the typical corner, which is
# 0.22 ns at the slow one on the same wire (a GROUP register read 151 and
# 221 ps in a trial). A leaf whose sinks see over 0.2 ns at the slow corner
# gets the next stronger drive whatever its arrival, or is split at the
# strongest, and a leaf is weakened only from 0.1 ns, since a step down
# about doubles its slew. Other buffers are never weakened: an early one
# gets a stage of its own.
set balance_slew_limit 0.2
set balance_weak_slew 0.1

# Only subtrees of up to 64 sinks are moved, and a buffer is never moved
# back the other way, since a trunk buffer's step shifts half the block and
# the rounds would swing.
set balance_sinks 64
set balance_moves {}

# An early subtree that no weaker drive can move gets a stage of its own
# only when it lies more than 0.1 ns ahead of the window, since a stage adds
# about that much.
set balance_stage_gap 0.1

# Arrival and slew of every register and SRAM clock pin, slow corner
proc clock_sinks {} {
  set pins {}
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach inst [macros] {
    foreach name {A_CLK B_CLK} {
      dict set pins [$inst findITerm $name] \
        [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
    }
  }
  set sinks {}
  set ::sink_slews {}
  dict for {iterm pin} $pins {
    dict set sinks $iterm [get_property $pin arrival_max_rise]
    dict set ::sink_slews $iterm [get_property $pin slew_max]
  }
  return $sinks
}

proc clock_balance {apply} {
  set sinks [clock_sinks]
  set values [lsort -real [dict values $sinks]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set median [lindex $values [expr {[llength $values] / 2}]]
  utl::info FLW 140 [format "clock sinks %d, %.3f to %.3f ns, median %.3f ns, spread %.3f ns" \
    [llength $values] $low $high $median [expr {$high - $low}]]
  set spans [subtree_spans $sinks]
  set slow_leaves {}
  foreach name [dict keys $spans] {
    set slew [leaf_slew [[block] findInst $name]]
    if {$slew > $::balance_slew_limit} {
      dict set slow_leaves $name $slew
    }
  }
  if {$high - $low <= $::balance_goal && [dict size $slow_leaves] == 0} {
    return 0
  }
  if {!$apply} {
    return 1
  }

  # Leaves over the slew limit
  set acted {}
  set edits 0
  dict for {name slew} $slow_leaves {
    set inst [[block] findInst $name]
    if {[step_drive $inst 1]} {
      utl::info FLW 143 [format "leaf %s sized up for a slew of %.3f ns" $name $slew]
    } elseif {[split_leaf $inst]} {
      utl::info FLW 144 [format "leaf %s split for a slew of %.3f ns" $name $slew]
    } else {
      utl::warn FLW 145 [format "leaf %s has a slew of %.3f ns and no room to split" $name $slew]
      continue
    }
    dict set acted $name 1
    dict set ::balance_moves $name late
    incr edits
  }

  # Highest subtree outside the window first
  if {$high - $low > $::balance_goal} {
    incr edits [balance_subtrees $spans [expr {$median - $::balance_goal / 2}] \
      [expr {$median + $::balance_goal / 2}] $acted 1]
  }
  utl::info FLW 142 "$edits clock tree edits"

  # The edits leave the estimator's record of the nets behind the database,
  # so the wires are extracted and read again.
  if {$edits > 0} {
    extract_corners balanced_$::round
  }
  return $edits
}

# Antennas that the router cannot count
#
# The SRAMs' own wires behind their inputs and every gate's pin shapes are
# left out of the router's ratios. In release 1.1 an SRAM address pin came
# to 225 under the kit's strict deck, 152 by the router's count.
proc antenna_edits {} {
  set core [[block] getCoreArea]
  return [hidden_antenna_diodes 0.02 [$core yMin] [expr {[$core yMax] - [dbu $::row_height]}] \
    antenna_routed_${::round}_]
}

source [file join [file dirname [info script]] .. common eco.tcl]
