Run 006: partition routed to GDS and the first full sign-off run
================================================================

Commit ``44fe5f0`` stages, on the placed partition of run 005 (before its
last placement rerun). ``make route-part views-part``, then
``signoff run signoff/mps_part.toml -j 8``. Stage times on 4 threads (8 for
detailed route): clock tree 43 s, global route 134 s, detailed route 429 s,
fill 16 s, GDS 6 s, each view about 14 s.

Clock tree: 441 buffers (buf_2 to buf_8) in clusters of at most eight, 11 to
12 levels. Insertion 1.78 to 2.01 ns at the slow corner and 0.75 to 0.90 ns at
the fast one. The spread at the slow corner is 0.236 ns, over the
partition's 0.20 ns share of the skew budget. The SRAM clock pins sit within
0.041 ns of the registers around them with a slew of 0.06 ns or less. 534 hold
buffers take 1.2% of the standard-cell area. Global route had no overflow,
and detailed route ended with no violation after one round of antenna
repair (two diodes).

The sign-off run gave ``SIGNOFF FAIL`` with 26 checks passed. Passed among
them: drc, lvs, routing, antenna, grid, ir (0.12% drop), clocks, placement,
sdc, bench, gatesim, coverage (100% of lines, 97.7% of branches) and mutants
(27 of 30, 19 of 20 in control logic). Failed:

==========  =============================================================
Check       Figure
==========  =============================================================
slack       setup, func, slow: -0.472 ns at 7 endpoints (-1.751 ns in all),
            ``slot_data_q[56]`` to ``g_binner[3].u_binner/kept`` through
            the group configuration's fanout buffers (buf_1, about 0.2 pF);
            hold -0.005 to -0.010 ns at ``cfg_wdata_q[16]`` to map0 ``B_DIN[16]``
electrical  map0 and map1 ``B_DIN[31]`` slew 0.605 ns against 0.595 ns;
            ``g_lane[0].u_lane/map_rdata[1]`` load 303.1 fF against 300 fF
record      no row for mps_part in ``runs/signoff.csv`` yet
==========  =============================================================

Diagnosis. Over 400 nets with fanout the routed wiring matches the
global-route estimate (ratio 1.02), but single long nets extract 1.4 to 1.7
times heavier, so the repair before detailed route could not see them. A
repair stage on the extracted parasitics of the routed database follows.

Figures from the sign-off report: 23,569 placed cells, 329,450 um2 of cell
area, 54.6% utilization, 1.53 m of wire, 32.4 mW on the workload (estimate at
the typical corner).

.. image:: mps_part_routed.png
