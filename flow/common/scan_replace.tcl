# Scan replacement shared by both levels; the caller has read util.tcl and
# its level's settings.
#
# scan_replace crashes on IHP once the grid is built, so it runs before the
# power grid. The chains are stitched by location after global placement.
set_thread_count $threads

read_stage $::env(IN)

scan_replace

# Every flop must now be a scan flop
set plain 0
set scan 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    incr plain
  } elseif {$master in [dict values $scan_map]} {
    incr scan
  }
}
if {$plain > 0} {
  utl::error FLW 30 "$plain flops were not replaced"
}
utl::info FLW 31 "$scan scan flops"

# Scan enable as a plain net to every flop
set enable [port_net $scan_enable_port]
foreach inst [[block] getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $enable
  }
}

write_stage $::env(OUT)
