// Flat top with two partitions and a spare cluster whose or2 and flop a metal change has taken
module case_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_part;
  wire link;
  wire d_both;
  wire spare_c00_low0;
  wire spare_c00_high;
  wire pair;
  wire pair_q;
  sg13g2_buf_8 clkbuf_root_0 (.A(clk), .X(clk_part));
  sg13g2_nand2_1 _7_ (.A(d), .B(pair_q), .Y(d_both));
  sg13g2_antennanp diode_part_0 (.A(d_both));
  case_part u_part0 (.clk(clk_part), .d(d_both), .q(link));
  case_part u_part1 (.clk(clk_part), .d(link), .q(q));
  sg13g2_tielo spare_c00_tielo0 (.L_LO(spare_c00_low0));
  sg13g2_tiehi spare_c00_tiehi (.L_HI(spare_c00_high));
  sg13g2_or2_1 spare_c00_or2 (.A(d), .B(spare_c00_high), .X(pair));
  sg13g2_sdfrbp_1 spare_c00_flop0 (.CLK(clk_part), .D(pair), .RESET_B(spare_c00_high), .Q(pair_q),
    .SCD(spare_c00_low0), .SCE(spare_c00_low0));
endmodule
