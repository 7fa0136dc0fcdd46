// Registered scan enable, inserted into mps_part for the scan simulation's
// negative check. The first flop of partition chain 0 takes its SCE from it.
 wire scan_en_late;
 sg13g2_dfrbpq_1 scan_en_late_reg (.Q(scan_en_late),
    .CLK(clk),
    .RESET_B(rst_n),
    .D(scan_en));
