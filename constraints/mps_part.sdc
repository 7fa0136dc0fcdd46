# mps_part flow constraints: core clock, scan_en and test_mode left free

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 8.51 [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# electrical limits
set_max_fanout 8 [current_design]

# port drivers and loads
# The abstract's timing views are written with ::timing_views set to 1, since
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# partition budget
# The spine launches every partition input from a flop and captures every
# output in a flop, and the partition registers each port next to its pin.
# Of the 8.51 ns, 0.26 ns are uncertainty and about 0.25 ns go to clock skew
# between the levels (0.15 ns abstract error, 0.1 ns margin), which leaves
# 8.0 ns. We split it evenly: 4.0 ns in and 4.0 ns out. The spine's half
# covers its flop's clock-to-output (about 0.5 ns at the slow corner) and the
# long buffered spine wires. The partition's half covers the way from its pin
# to the port register, or from the output register to its pin.
set core [at_mean_arrival clk]

# lanes
set lane_inputs [get_ports {lane_valid[*] lane_pixel[*] lane_time[*]}]
set_input_delay {*}$core -max 4.0 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 4.0 [get_ports {lane_credit[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_credit[*]}]

# requests
set_input_delay {*}$core -max 4.0 [get_ports {req_credit[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {req_credit[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {req_valid[*] req_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {req_valid[*] req_data[*]}]

# slots and bank credits
set_input_delay {*}$core -max 4.0 [get_ports {slot_valid[*] slot_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {slot_valid[*] slot_data[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {credit_return[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {credit_return[*]}]

# drain
set_input_delay {*}$core -max 4.0 [get_ports {drain_read drain_addr[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {drain_read drain_addr[*]}]
set drain_outputs [get_ports {drain_valid drain_data[*] drain_idle}]
set_output_delay {*}$core -max 4.0 $drain_outputs
set_output_delay {*}$core -min 0.0 $drain_outputs

# configuration
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_phase}]
set_input_delay {*}$core -max 4.0 $cfg_inputs
set_input_delay {*}$core -min 0.0 $cfg_inputs
set_output_delay {*}$core -max 4.0 [get_ports {cfg_done cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_done cfg_rdata[*]}]

# scan
# In test these ports have half of the 40 ns scan clock. Here they get the
# same 4.0 ns as the functional ports, so that the flow repairs the shift
# paths in the same pass.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 4.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# reset
# test_mode holds the bypass off in operation, so rst_n only clears the local
# synchronizer, whose release reaches the flops as a recovery path on clk.
# Assertion is asynchronous and needs only a bound, the partition's 4.0 ns
# half of one clk cycle. The bypass path of the test modes shares the tree and
# is budgeted on their 40 ns scan clock, so it gets no bound here.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_reset_sync/stage*/RESET_B}]
# The local synchronizer retimes the release, so the pin has no hold
# requirement against clk.
set_false_path -hold -from [get_ports rst_n]
