# Partition global route, repair on its parasitics, and antenna repair
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Slow and fast views in one session, as for the clock tree
set platform $::env(PLATFORM_DIR)
define_corners slow fast
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $platform/lib/$lib
  }
}
read_db $::env(IN)
set ::clock_tree_built 1
read_flow_sdc $::env(SDC)

# Signals stay on Metal2 to Metal5, with Metal1 for pin access only, and
# TopMetal1 carries the supply straps alone.
set_routing_layers -signal [join $signal_layers -]
set_wire_parasitics

# Fanout over the kit's limit is split ahead of routing (util.tcl).
split_fanout sg13g2_buf_4
detailed_placement

# Metal2 holds the cells' pins and most short hops, so it keeps the most
# room free for the detailed router. Metal3 gives up 0.45: at 0.5, one
# gcell over the GROUP read multiplexers at the south edge stayed a track
# over in the repair's incremental route (GRT-0232).
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops on any overflow that it cannot resolve, and its last
# table opens the report.
set congestion_report [file rootname $::env(REPORT)]_congestion.rpt
tee -quiet -file $::env(REPORT) [list global_route -congestion_iterations 50 \
  -congestion_report_file $congestion_report -verbose]

# Antennas
#
# Diodes and jumpers go in ahead of the timing repair, so that it sees their
# load. A last round catches the nets that the repair routed again.
repair_antennas sg13g2_antennanp -iterations 5

# Repair on routed wires
#
# Detours make some nets longer than placement guessed, so slew and
# capacitance are repaired first, then setup and hold. Only the nets that
# legalization moves are routed again. Extracted wires load their drivers
# 1.4 to 1.7 times as much as this estimate, and sign-off adds 12% at the
# slow corner, so repair leaves half the limits free and 0.3 ns of setup.
set electrical_margin 50
set setup_margin 0.3
set hold_margin 0.1
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The last diodes load their nets, some of them SRAM inputs at the edge of
# their slew limit, so slew and capacitance are repaired once more.
repair_antennas sg13g2_antennanp -iterations 5
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies $supply_nets

write_stage $::env(OUT)

# Report
estimate_parasitics -global_routing
tee -append -file $::env(REPORT) {check_antennas}
set report [open $::env(REPORT) a]
foreach corner {slow fast} {
  foreach path {max min} {
    puts $report [format "%s %s: worst slack %.3f ns, tns %.3f ns" $corner \
      [dict get {max setup min hold} $path] \
      [sta::worst_slack -corner $corner -$path] [sta::total_negative_slack -corner $corner -$path]]
  }
}
close $report
tee -append -file $::env(REPORT) {report_check_types -max_slew -max_capacitance -max_fanout}
tee -append -file $::env(REPORT) {report_checks -path_delay max -group_path_count 5 -format end}
tee -append -file $::env(REPORT) {report_checks -path_delay min -group_path_count 5 -format end}
