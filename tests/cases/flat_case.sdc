# flat_case constraints

create_clock -name clk -period 2.0 [get_ports clk]
set_clock_uncertainty -setup 0.1 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]
set_input_delay 0.2 -clock clk [get_ports in]
set_output_delay 0.2 -clock clk [get_ports out]
# The reset only clears both flops in this case.
set_false_path -from [get_ports rst_n]
