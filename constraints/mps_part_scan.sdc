# mps_part test clock and budgets, common to the shift and capture modes

source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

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

# every port
# We split the 40 ns between the levels as in operation, 20 ns a side. The
# spine's half must hold the top's own 10 ns pin budget for the ports that
# run straight from a pin (rst_n through the bypass, scan_out to its pin).
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$test -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test -max 20.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
