// A gate that synthesis left as an expression
module check_cells_case (clk, rst_n, data, select, q);
  input clk;
  input rst_n;
  input [3:0] data;
  input [1:0] select;
  output q;
  wire chosen;
  assign chosen = data[select];
  sg13g2_dfrbpq_1 q_reg (.CLK(clk), .D(chosen), .RESET_B(rst_n), .Q(q));
endmodule
