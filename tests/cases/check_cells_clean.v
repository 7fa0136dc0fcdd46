// Approved cells only, with one level of hierarchy
module select_bit (a, b, select, y);
  input a;
  input b;
  input select;
  output y;
  sg13g2_mux2_1 mux (.A0(a), .A1(b), .S(select), .X(y));
endmodule

module check_cells_case (clk, rst_n, data, select, q);
  input clk;
  input rst_n;
  input [3:0] data;
  input [1:0] select;
  output q;
  wire low;
  wire high;
  wire chosen;
  select_bit low_pair (.a(data[0]), .b(data[1]), .select(select[0]), .y(low));
  select_bit high_pair (.a(data[2]), .b(data[3]), .select(select[0]), .y(high));
  sg13g2_mux2_1 final_mux (.A0(low), .A1(high), .S(select[1]), .X(chosen));
  sg13g2_dfrbpq_1 q_reg (.CLK(clk), .D(chosen), .RESET_B(rst_n), .Q(q));
endmodule
