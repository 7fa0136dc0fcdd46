// lane_ready[3] flop of mps_top with its reset tied off, for the reset simulation's negative check
 sg13g2_sdfrbpq_1 \u_lane_ingress/lane_ready[3]$_DFF_PN0_  (.RESET_B(1'b1));
