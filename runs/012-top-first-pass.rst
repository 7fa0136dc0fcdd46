Run 012: the top to GDS, first pass
===================================

Commit ``95fc0fa``. The top is placed against the routed partition of run
011 (``make place-top``, detailed-placed setup +0.22 ns), then
``make route-top``. Stage times: clock tree 124 s, global route 131 s,
detailed route 2,695 s on 8 threads, fill 22 s, GDS 22 s.

Clock tree. The partition clock pins and the divider's clock gate come off
the net before the tree is built. Each partition pin and the root of the
spine's register tree then get a buffer chain from the port, lengthened in
rounds until the spine's registers sit one partition latency (1.825 ns slow,
from the views) after the partition pins. The gate stands beside the port
with its own chain (23 buffers).

=============================  =============  =============
Placement estimate             Slow (ns)      Fast (ns)
=============================  =============  =============
spine registers                3.37 to 3.60   1.46 to 1.60
``axil_clk`` registers         3.44 to 3.46   1.39 to 1.41
partition pins                 1.60 to 1.71   0.69 to 0.70
partition registers (views)    3.42 to 3.53   1.39 to 1.40
=============================  =============  =============

510 hold buffers take 0.8% of the spine's standard-cell area. Setup after
the tree is -0.025 ns at one endpoint, hold +0.044 ns at the fast corner.

Global route. 1,596 diodes stand beside the partitions' inputs and beside
the top gates that partition outputs drive (852 of them), since the
partition abstract has no antenna values. The router merges a block's
obstructions on a layer into one box, which closed TopMetal1 over every
partition and sent the south pins through the partitions (about 33,000
overflows on the old outline). The partition master is therefore treated as
a plain cell while the router builds its grid. Global route then had no
overflow, on any layer, along the spine or over the south partitions::

    Metal3          466036        177970           38.19%             0 /  0 /  0
    Metal5          530104        108049           20.38%             0 /  0 /  0
    TopMetal1         318320         10446            3.28%             0 /  0 /  0
    Total          1812973        423428           23.36%             0 /  0 /  0

Setup was +0.296 ns and hold +0.099 ns on global-route parasitics.

Detailed route. The spine's Metal4 straps end 0.24 um short of the north
partitions' edge, and 42 partition Metal4 pins sit over such ends, which the
router could not reach. The stage cuts 44 strap ends back by 5 um with their
vias. Detailed route ended with 6 violations, after two rounds of antenna
repair (26 nets, then 2, then 1).

Repair stage. Extracted, the routed top misses setup at the slow corner by
2.049 ns (30 ns in all), with 141 slew and 32 capacitance violations, where
global route had predicted +0.296 ns. The repair stage then stopped inside
its first ``repair_timing`` with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position``. Its incremental global
route is opened while the partitions count as blocks and closed while they
count as plain cells, so the router's view of the partition pins changes in
between. This is not fixed yet. For this first pass the fill and GDS stages
took the detailed route (``TOP_REPAIRED=build/top/route/12_drt.odb``), so the
layout below is unrepaired.

.. image:: mps_top_routed.png
