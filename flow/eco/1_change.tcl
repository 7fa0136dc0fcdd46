# Metal-only change on the routed top: spare cells take the new logic
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] procs.tcl]

set route_threads 8
set_thread_count $route_threads

read_stage $::env(IN)
source $::env(CHANGE)

# Rows of a table in the change file, comment lines left out
proc table_rows {text} {
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [lindex $line 0]
  }
  return $rows
}

proc find_iterm {cell pin} {
  set inst [[block] findInst $cell]
  if {$inst eq "NULL"} {
    utl::error FLW 401 "cell $cell not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 402 "pin $pin of $cell not found"
  }
  return $iterm
}

# The database keeps a bus bit's brackets escaped.
proc find_net {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 403 "net $name not found"
}

set touched {}

# Spares are dont_touch, which keeps them out of every repair of the flow.
# Each edit lifts it for the one connection and sets it again.
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set cell [$inst getName]
  set pin [[$iterm getMTerm] getName]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] 1
  utl::info FLW 405 "joined $cell/$pin to [$net getName]"
}

proc cut_pin {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set cell [$inst getName]
  set pin [[$iterm getMTerm] getName]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] 1
  utl::info FLW 406 "cut $cell/$pin from [$net getName]"
}

# A new flop's clock tap must be a leaf of the register tree with room
# under the fanout limit ($max_fanout, util.tcl), and its reset tap a net of
# the core reset with room too, so that neither tree needs a new buffer.
proc check_tap {cell pin net} {
  set name [$net getName]
  if {$pin eq "CLK" && ![string match clknet_leaf_*_clk_regs $name]} {
    utl::error FLW 418 "$cell/CLK: $name is not a leaf of the register tree"
  }
  if {$pin in {CLK RESET_B}} {
    set loads [net_fanout $net]
    if {$loads >= $::max_fanout} {
      utl::error FLW 419 "$cell/$pin: $name already has $loads loads"
    }
    utl::info FLW 420 "$cell/$pin taps $name, $loads loads before"
  }
}

# Spare outputs are open in the routed top, and each drives a net of its own
# that the change makes. Register outputs take the revision's register
# names, so that sign-off pairs them with the RTL.
foreach row [table_rows $drives] {
  lassign $row cell pin name
  set iterm [find_iterm $cell $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 407 "$cell/$pin already drives [[$iterm getNet] getName]"
  }
  if {[[block] findNet $name] ne "NULL"} {
    utl::error FLW 404 "net $name exists already"
  }
  join_pin $iterm [odb::dbNet_create [block] $name]
}

# Spare inputs leave their tie nets.
foreach row [table_rows $joins] {
  lassign $row cell pin name
  set iterm [find_iterm $cell $pin]
  set net [find_net $name]
  check_tap $cell $pin $net
  if {[$iterm getNet] ne "NULL"} {
    cut_pin $iterm
  }
  join_pin $iterm $net
}

foreach row [table_rows $moves] {
  lassign $row cell pin old_name new_name
  set iterm [find_iterm $cell $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    utl::error FLW 408 "$cell/$pin is not on $old_name"
  }
  cut_pin $iterm
  join_pin $iterm [find_net $new_name]
}

# Each net must have one driver and a load. A tie net left without loads
# goes, so that its tie cell has an open output like the other spares.
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  set drivers 0
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $drivers == 1 && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    cut_pin $driver
    dict unset touched $name
    odb::dbNet_destroy $net
    utl::info FLW 414 "removed the empty tie net $name"
    continue
  }
  incr drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  incr loads [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  if {$drivers != 1} {
    utl::error FLW 409 "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    utl::error FLW 410 "net $name has no load"
  }
}
utl::info FLW 411 "[dict size $touched] nets touched"

# Touched nets lose their wires, and global route then guides exactly those.
routing_setup
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_globally

set rules [lift_rules]
detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1
restore_rules $rules

set violations [detailed_route_num_drvs]
utl::info FLW 412 "$violations routing violations"
if {$violations > 0} {
  utl::error FLW 413 "the change is not routed clean"
}

write_stage $::env(OUT)
