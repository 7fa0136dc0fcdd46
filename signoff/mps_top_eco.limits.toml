# Breezeway-MPS top level, design revision 2 as a metal-only change on
# mps_top (mps_top_eco): the same limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axil_phase"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_sustained_events_per_kcycle"
min = 3500

# Die at RTL freeze: the 1.3:1 outline around four frozen partition outlines,
# the spine and the channel, 3,279.84 x 2,525.04 um
[[goal]]
figure = "die_area_um2"
max = 8281728
