# Antennas of the changed top, with metal only
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. top settings.tcl]
source [file join [file dirname [info script]] procs.tcl]

set route_threads 8
set_thread_count $route_threads

read_stage $::env(IN)
routing_setup

proc antenna_nets {} {
  tee -variable text {check_antennas -verbose}
  set nets {}
  foreach block [regexp -all -inline {Net: \S+[^N]*?VIOLATED} $text] {
    regexp {Net: (\S+)} $block -> name
    lappend nets $name
  }
  return [lsort -unique $nets]
}

# No diode can be added, so a net that breaks a ratio is routed again from
# global route, where the router can put jumpers to a higher layer in its
# guides. The detailed router rips up neighbours of the nets that it routes,
# so a round can move a violation to one of them, and a few rounds follow.
# The margin asks for a jumper where the global route comes within half of
# the limit, since its estimate reads lower than the routed wires. The
# change stage left no routing violation, and each round counts again.
set violations 0
set antenna_rounds 4
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set nets [antenna_nets]
  if {[llength $nets] == 0} {
    break
  }
  utl::info FLW 417 "round $round: [join $nets { }] routed again"
  foreach name $nets {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_globally
  repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 50 -iterations 3
  set rules [lift_rules]
  detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1
  restore_rules $rules
  set violations [detailed_route_num_drvs]
}
set antennas [llength [antenna_nets]]
utl::info FLW 415 "$violations routing violations, $antennas nets over an antenna ratio"
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 416 "the change's antennas are not repaired"
}

write_stage $::env(OUT)
