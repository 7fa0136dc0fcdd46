include = "signoff/mps_part.limits.toml"
design = "designs/mps_part.json"

[files]
synth = "build/part/synth/mps_part.v"
odb = "build/part/final/mps_part.odb"
gds = "build/part/final/mps_part.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mps_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mps_part_capture.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and the chains are stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset from the spine is released again through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the synchronizer is bypassed, so the tester drives the reset straight from its pin"

# port budgets
# The spine drives every partition input from a flop and takes every output
# into a flop, and the partition registers both sides next to its pins. The
# period less the uncertainty and about 0.25 ns of skew between the levels is
# split evenly between the spine's wires and the partition's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20
