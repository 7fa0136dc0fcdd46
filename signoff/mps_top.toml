include = "signoff/mps_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/reference/synth/mps_top.v"
odb = "build/top/final/mps_top.odb"
gds = "build/top/final/mps_top.gds"

# Revision 1 is made on the routed base layers by changing the signal layers
# (Metal1 to TopMetal1 and their vias) only: one pin is moved and its nets
# are routed again. The grid's TopMetal2 and its vias stay as they are.
[frozen]
start = "build/top/route/13_fill.odb"
keep = ["base_layers", "pins", "ports", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "a metal-only change: the cells, their places, the fill, the pins, the outline and the grid's top layer stay those of the base layers"

# the change's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The moved pin's nets, the few neighbours that the router moves, and the
# clock nets that it writes back with the same shapes but new taper marks,
# since their non-default rule is lifted while it runs.
[[goal]]
figure = "nets_rerouted"
max = 300

# modes
[[mode]]
name = "func"
sdc = ["constraints/mps_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mps_top_capture.sdc"]

# memories and the hardened partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mps_part"
lef = "build/part/views/mps_part.lef"
gds = "build/part/final/mps_part.gds"
lib = { slow = "build/part/views/mps_part_slow.lib", typical = "build/part/views/mps_part_typ.lib", fast = "build/part/views/mps_part_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis, and each spine segment, stitched after global placement, follows its partition chain and drives the scan_out port"

# values that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words and the two low address bits are ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the synchronizers are bypassed, so the tester drives both resets straight from their pins"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan_in reaches only each partition's first scan flop, whose scan input is selected by scan_en alone; in operation scan_en is low and the tester holds scan_in, and in shift mode scan_in is timed against clk"

# ports that the specification budgets only in test modes
# The clock and both resets are driven like every other port. Scan pins are
# static in operation, so they have a driver and a load but no budget there.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20
