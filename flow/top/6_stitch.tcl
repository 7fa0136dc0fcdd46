# Top scan chains: a spine segment in front of each partition chain
#
# The RTL joins scan_in[2p+k] to u_part{p}.scan_in[k] and u_part{p}.scan_out[k]
# to scan_out[2p+k]. Chain c gets the spine flops of one slice, west to east,
# and then enters its partition, so chains 0 to 3 take the west half of the
# spine, where u_part0 and u_part1 are, and chains 4 to 7 the east half.
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

set flops [scan_flops [dict values $scan_map]]
set chain_index 0
foreach slice [slices $flops $scan_chains] {
  set chain [fix_chain_end [u_order $slice $stitch_band] $sync_first_stage]
  set input [port_net "$scan_in_port\[$chain_index\]"]

  # Take the partition's scan input off the port and put the segment between
  lassign [split [dict get $chain_blocks $chain_index] /] part_name part_pin
  set part_input [[[block] findInst $part_name] findITerm $part_pin]
  if {[$part_input getNet] ne $input} {
    utl::error FLW 130 "$part_name/$part_pin is not on $scan_in_port\[$chain_index\]"
  }
  $part_input disconnect
  set last [stitch $chain $input]
  $part_input connect $last

  utl::info FLW 131 "chain $chain_index: [llength $chain] spine flops, then $part_name/$part_pin"
  incr chain_index
}

read_flow_sdc $::env(SDC)
check_constraints

write_stage $::env(OUT)
