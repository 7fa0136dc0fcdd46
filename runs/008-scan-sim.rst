Run 008: scan shift-capture-shift simulation
============================================

Commit ``9f667e6`` and the placed netlists of run 005 (re-placed with the
same scripts). ``make scan-sim scan-sim-selftest`` on 4 threads: the netlist
export, then Icarus on the top netlist with the partition netlist as its four
``mps_part`` instances, kit cell models (a run-time copy with 0.1 ns on flop
outputs and a buffer on each scan flop's SCE) and the kit's SRAM model. The
simulation took 479 s.

The structural trace puts all 12,115 scan flops (3,267 in the spine, 2,212 in
each partition) on exactly one of the eight chains. A flush of 2L random bits
returns every bit after exactly the traced length on every chain. Then the
same stimulus runs twice side by side: one copy captures by dropping
``scan_en`` at the port for one clock, the other keeps it high and forces
every flop's own scan enable low for that clock. The unloaded streams must
match bit for bit, and so must 32 short capture-then-shift bursts.

=====  ===========================  ======  ======
Chain  Flops (spine + partition)    Tested  Result
=====  ===========================  ======  ======
0      1514 (408 + 1106)            1499    PASS
1      1514 (408 + 1106)            1493    PASS
2      1515 (409 + 1106)            1480    PASS
3      1514 (408 + 1106)            1492    PASS
4      1514 (408 + 1106)            1493    PASS
5      1515 (409 + 1106)            1496    PASS
6      1514 (408 + 1106)            1500    PASS
7      1515 (409 + 1106)            1500    PASS
=====  ===========================  ======  ======

A flop counts as tested where its captured bit differs from the bit a shift
would have put there. The self-test feeds the first flop of partition chain 0
from a register of ``scan_en``. The flush still passes, and the capture check
fails on chains 0, 2, 4 and 6. On chain 0 it reports the captured bit of
``u_lane_ingress/event_time[45]``, the last spine flop, as lost.

Not run: more than one full pattern (about 10.5 minutes for two), a reset
pulse in test mode, timing simulation.
