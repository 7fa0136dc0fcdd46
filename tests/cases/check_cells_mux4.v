// The same function on sg13g2_mux4_1, which the approved list removes
module check_cells_case (clk, rst_n, data, select, q);
  input clk;
  input rst_n;
  input [3:0] data;
  input [1:0] select;
  output q;
  wire chosen;
  sg13g2_mux4_1 mux (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(chosen));
  sg13g2_dfrbpq_1 q_reg (.CLK(clk), .D(chosen), .RESET_B(rst_n), .Q(q));
endmodule
