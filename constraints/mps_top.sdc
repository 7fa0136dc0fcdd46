# mps_top flow constraints: functional clocks, scan_en and test_mode left free

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 8.51 [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate passes every other clk pulse whole, so axil_clk
# rises with clk edge 1, falls with edge 2 and rises again with edge 5 (edges
# count both clk transitions). We give that waveform with -edges, because
# -divide_by 2 would assume a 50% duty cycle that the gate never makes.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset/u_gate/u_cell/GCLK]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# event lanes, west edge
set core [at_mean_arrival clk]
set lane_inputs [get_ports {lane_valid[*] lane_pixel[*] lane_time[*] lane_frame_end}]
set_input_delay {*}$core -max 3.8 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 3.8 [get_ports {lane_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_ready[*]}]

# histogram stream, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.4 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AXI4-Lite phase, south edge
set_output_delay {*}$core -max 3.4 [get_ports axil_phase]
set_output_delay {*}$core -min 0.0 [get_ports axil_phase]

# AXI4-Lite, south edge
set axil [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil -max 8.5 $axil_inputs
set_input_delay {*}$axil -min 0.0 $axil_inputs
set_output_delay {*}$axil -max 8.5 $axil_outputs
set_output_delay {*}$axil -min 0.0 $axil_outputs

# scan, south edge
# In test these ports have 10 ns of the 40 ns scan clock. Here they are timed
# on clk with 1 ns, so that the flow repairs the shift paths in the same pass,
# scan_out and scan_en included, which run from a pin straight into a partition.
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 1.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
# test_mode holds both bypasses off in operation, so each reset pin only
# clears its own synchronizer, and axil_rst_n also feeds the divider's copy on
# clk. What lies behind them, the partitions' rst_n pins included, is timed
# from the synchronizers on their clocks. Assertion is asynchronous and needs
# only a bound, and 4.0 ns keeps it well inside one clk cycle. The bypass
# paths of the test modes are budgeted on their 40 ns scan clock, so they get
# no bound here.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_clock_reset/u_core_sync/stage*/RESET_B}]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports axil_rst_n] \
  -to [get_pins {u_clock_reset/u_axil_sync/stage*/RESET_B u_clock_reset/u_axil_pin_seen/stage[0]*/D}]
# The release edge is retimed by the synchronizers, so the pins have no hold
# requirement against any clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
