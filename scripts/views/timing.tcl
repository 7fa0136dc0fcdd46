# Worst slack of one level from its hand-off netlist, SPEF and SDC, run by sta,
# or with WRITE_SDC the mode's SDC resolved for one corner
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) settings.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $text]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings from '[lindex $command 0]', first: [lindex $warnings 0]"
  }
}

# Libraries of the corner, the partition's hand-off Liberty at the top
foreach lib [dict get $corner_libs $corner] {
  read_liberty $platform/lib/$lib
}
foreach lib [dict get $extra_libs $corner] {
  read_liberty $lib
}

read_verilog $views/$design.v
link_design $design

# The port budgets count from the mean clock arrival, so the parasitics go
# in ahead of the SDC, and once more after it, since a load set later is
# timed wrongly until then.
set spef $views/${design}_$corner.spef
proc read_parasitics {} {
  captured [list read_spef $::spef]
}
read_parasitics
set ::clock_tree_built 1
if {[info exists ::env(WRITE_SDC)]} {
  captured [list read_sdc $::env(SOURCE_SDC)]
  read_parasitics

  # The budgets' reference registers are resolved for this corner, so the
  # written file needs nothing but OpenSTA.
  write_sdc -no_timestamp $::env(WRITE_SDC).part
  file rename -force $::env(WRITE_SDC).part $::env(WRITE_SDC)
  exit
}
captured [list read_sdc $views/${design}_${mode}_$corner.sdc]
read_parasitics

report_parasitic_annotation
puts [format "slack %s %s setup %.3f hold %.3f" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
