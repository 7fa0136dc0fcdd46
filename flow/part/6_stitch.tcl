# Partition scan chains, stitched by location after global placement
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

# One slice of the partition a chain, west to east
set flops [scan_flops [dict values $scan_map]]
set chain_index 0
foreach slice [slices $flops $scan_chains] {
  set chain [fix_chain_end [u_order $slice $stitch_band] $sync_first_stage]
  set last [stitch $chain [port_net "$scan_in_port\[$chain_index\]"]]
  drive_port "$scan_out_port\[$chain_index\]" $last
  utl::info FLW 60 "chain $chain_index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr chain_index
}

read_flow_sdc $::env(SDC)
check_constraints

write_stage $::env(OUT)
