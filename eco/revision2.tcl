# Design revision 2 on release 1.2's routed top, with spare cells and one
# moved pin
#
# Net and cell names are those of release 1.2's final netlist. The nets in
# the table of spare outputs are made by the change, and every other net
# must exist. A new register's output net takes the register's name in the
# revision 2 RTL. Comments give the revision 2 logic that each group
# implements (rtl/mps_regs.sv, rtl/mps_drain.sv and rtl/mps_axil.sv after
# eco/revision2.patch).

# spare cell and the function it takes
set spare_use {
  {spare_c07_flop0 "u_regs pair_last, DRAIN_DELAY.PAIR_LAST"}
  {spare_c07_mux2  "u_regs pair_last load from write_data[16]"}
  {spare_c07_nor2  "DRAIN_DELAY read of PAIR_LAST"}
  {spare_c07_nand2 "DRAIN_DELAY read of PAIR_LAST, local register"}
  {spare_c07_or2   "DRAIN_DELAY read of PAIR_LAST, local access started"}
  {spare_c09_and2  "answer_data[16] takes PAIR_LAST"}
  {spare_c08_inv2  "ID read"}
  {spare_c08_and2  "answer_data[0] of ID reads 0"}
  {spare_c08_or2   "answer_data[1] of ID reads 1"}
  {spare_c08_flop0 "u_drain pair_drain, the drain's copy of PAIR_LAST"}
  {spare_c08_mux2  "u_drain pair_drain load at drain start"}
  {spare_c08_buf4  "u_drain pair_drain to the stream port"}
  {spare_c28_flop0 "u_drain pair_beat, last beat of a pair"}
  {spare_c28_mux2  "u_drain pair_beat load with the stream register"}
  {spare_c28_nor2  "u_drain beat index modulo 64 is 63 in a pair drain"}
  {spare_c28_and2  "u_drain pair_beat for a beat that is loaded"}
  {spare_c31_or2   "m_axis_tlast is last_beat or pair_beat"}
}

# Spare inputs to join: cell, pin, net. Each pin leaves its tie net first.
set joins {
  # pair_last <= (local_write && address[2:0] == 3) ? write_data[16] : pair_last
  # u_regs/_0517_ is low exactly when DRAIN_DELAY is written.
  {spare_c07_mux2  A0      write_data[16]}
  {spare_c07_mux2  A1      u_regs/pair_last}
  {spare_c07_mux2  S       u_regs/_0517_}
  {spare_c07_flop0 D       eco_pair_last_next}
  {spare_c07_flop0 CLK     clknet_leaf_125_clk_regs}
  {spare_c07_flop0 RESET_B net2992}

  # The answer word under its load enable is part_done ? part_data :
  # (is_local ? local_data : 0). u_regs/_0463_ is ~part_done & is_local,
  # u_regs/_0622_ is low on ~part_done & is_local & (address[2:0] == 0), and
  # u_regs/_0116_ is low when address[2:0] is 3.

  # local_data[16] = (address[2:0] == 3) & pair_last. Bit 16 is low-true at
  # u_regs/_0750_ (u_regs/_1308_.A2), which also holds the register while
  # nothing loads, so the new term needs start_local too (u_regs/_0350_ is
  # low on it).
  {spare_c07_nor2  A       u_regs/_0116_}
  {spare_c07_nor2  B       eco_pair_last_n}
  {spare_c07_nand2 A       eco_pair_last_read}
  {spare_c07_nand2 B       u_regs/_0463_}
  {spare_c07_or2   A       eco_pair_last_read_n}
  {spare_c07_or2   B       u_regs/_0350_}
  {spare_c09_and2  A       u_regs/_0750_}
  {spare_c09_and2  B       eco_pair_last_word_n}

  # ID_VALUE 0x4d50_5302: bit 0 of an ID read becomes 0 and bit 1 becomes 1.
  {spare_c08_and2  A       u_regs/_0509_}
  {spare_c08_and2  B       u_regs/_0622_}
  {spare_c08_inv2  A       u_regs/_0622_}
  {spare_c08_or2   A       u_regs/_0487_}
  {spare_c08_or2   B       eco_id_read}

  # pair_drain <= drain_start ? pair_last : pair_drain
  # u_drain/net6570 is low exactly on drain_start.
  {spare_c08_mux2  A0      u_regs/pair_last}
  {spare_c08_mux2  A1      u_drain/pair_drain}
  {spare_c08_mux2  S       u_drain/net6570}
  {spare_c08_flop0 D       eco_pair_drain_next}
  {spare_c08_flop0 CLK     clknet_leaf_112_clk_regs}
  {spare_c08_flop0 RESET_B net2999}
  {spare_c08_buf4  A       eco_pair_drain_n}

  # pair_beat <= load_output ? (~fifo_empty | data_valid) & pair_drain &
  #   (output_beat[5:0] == 63) : pair_beat
  # u_drain/_0196_ is load_output, u_drain/_0702_ is load_output &
  # (~fifo_empty | data_valid), u_drain/_1816_ is low when output_beat[5:0] is 63.
  {spare_c28_nor2  A       u_drain/_1816_}
  {spare_c28_nor2  B       eco_pair_drain_n_east}
  {spare_c28_and2  A       u_drain/_0702_}
  {spare_c28_and2  B       eco_pair_beat_match}
  {spare_c28_mux2  A0      u_drain/pair_beat}
  {spare_c28_mux2  A1      eco_pair_beat_load}
  {spare_c28_mux2  S       u_drain/_0196_}
  {spare_c28_flop0 D       eco_pair_beat_next}
  {spare_c28_flop0 CLK     clknet_leaf_74_clk_regs}
  {spare_c28_flop0 RESET_B u_drain/net3039}

  # m_axis_tlast = last_beat | pair_beat. The release 1.2 register
  # u_drain/m_axis_tlast keeps its logic as last_beat, and net5589 is its
  # repeated copy at the port buffer.
  {spare_c31_or2   A       net5589}
  {spare_c31_or2   B       u_drain/pair_beat}
}

# Spare outputs: cell, pin, new net
set drives {
  {spare_c07_mux2  X   eco_pair_last_next}
  {spare_c07_flop0 Q   u_regs/pair_last}
  {spare_c07_flop0 Q_N eco_pair_last_n}
  {spare_c07_nor2  Y   eco_pair_last_read}
  {spare_c07_nand2 Y   eco_pair_last_read_n}
  {spare_c07_or2   X   eco_pair_last_word_n}
  {spare_c09_and2  X   eco_answer_data_16_n}
  {spare_c08_inv2  Y   eco_id_read}
  {spare_c08_and2  X   eco_answer_data_0}
  {spare_c08_or2   X   eco_answer_data_1}
  {spare_c08_mux2  X   eco_pair_drain_next}
  {spare_c08_flop0 Q   u_drain/pair_drain}
  {spare_c08_flop0 Q_N eco_pair_drain_n}
  {spare_c08_buf4  X   eco_pair_drain_n_east}
  {spare_c28_nor2  Y   eco_pair_beat_match}
  {spare_c28_and2  X   eco_pair_beat_load}
  {spare_c28_mux2  X   eco_pair_beat_next}
  {spare_c28_flop0 Q   u_drain/pair_beat}
  {spare_c31_or2   X   eco_stream_last}
}

# Existing pins moved to another net: cell, pin, net now, new net
set moves {
  {u_regs/_1308_ A2 u_regs/_0750_ eco_answer_data_16_n}
  {u_regs/_0978_ A  u_regs/_0509_ eco_answer_data_0}
  {u_regs/_0955_ A  u_regs/_0487_ eco_answer_data_1}
  {output4472    A  net5589       eco_stream_last}

  # The flops of s_axil_awready and s_axil_arready are cleared by the
  # AXI4-Lite reset alone. Their reset ready_reset_n is the NOR at
  # u_clock_reset/_24_ of ~core_reset_n (a buffered copy, net7594) and
  # ~axil_reset_n (u_clock_reset/_01_). With both inputs on ~axil_reset_n
  # it is axil_reset_n.
  {u_clock_reset/_24_ A u_clock_reset/net7594 u_clock_reset/_01_}
}
