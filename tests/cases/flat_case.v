// Two copies of a one-flop partition, joined at the top by one wire
module flat_case_part (clk, rst_n, in, out);
  input clk;
  input rst_n;
  input in;
  output out;

  wire q;

  sg13g2_dfrbpq_1 first (.CLK(clk), .D(in), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 drive (.A(q), .X(out));
endmodule

module flat_case_top (clk, rst_n, in, out);
  input clk;
  input rst_n;
  input in;
  output out;

  wire link;

  flat_case_part u_part0 (.clk(clk), .rst_n(rst_n), .in(in), .out(link));
  flat_case_part u_part1 (.clk(clk), .rst_n(rst_n), .in(link), .out(out));
endmodule
