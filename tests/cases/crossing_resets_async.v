// Crossing-reset check input: the request valid flop of mps_axil is cleared
// asynchronously by the AXI reset, which the check must reject.
module \mps_axil$case (axil_clk, axil_reset_n, next_valid, request_valid, request_data);
  input axil_clk;
  input axil_reset_n;
  input next_valid;
  output request_valid;
  output [1:0] request_data;
  wire tie;
  sg13g2_tiehi \tie_cell  (
    .L_HI(tie)
  );
  sg13g2_dfrbpq_1 \request_valid$_DFF_PN0_  (
    .CLK(axil_clk),
    .D(next_valid),
    .Q(request_valid),
    .RESET_B(axil_reset_n)
  );
  sg13g2_dfrbpq_1 \request_data[0]$_DFF_P_  (
    .CLK(axil_clk),
    .D(next_valid),
    .Q(request_data[0]),
    .RESET_B(tie)
  );
  sg13g2_dfrbpq_1 \request_data[1]$_DFF_P_  (
    .CLK(axil_clk),
    .D(next_valid),
    .Q(request_data[1]),
    .RESET_B(tie)
  );
endmodule
module \mps_regs$case (clk, request_valid, request_data);
  input clk;
  input request_valid;
  input [1:0] request_data;
endmodule
module mps_top (clk, axil_reset_n, next_valid);
  input clk;
  input axil_reset_n;
  input next_valid;
  wire valid;
  wire [1:0] data;
  \mps_axil$case  u_axil (
    .axil_clk(clk),
    .axil_reset_n(axil_reset_n),
    .next_valid(next_valid),
    .request_valid(valid),
    .request_data(data)
  );
  \mps_regs$case  u_regs (
    .clk(clk),
    .request_valid(valid),
    .request_data(data)
  );
endmodule
