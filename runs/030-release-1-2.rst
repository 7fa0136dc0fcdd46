Run 030: release 1.2
====================

``SIGNOFF_RELEASE=1 make signoff`` ran on the clone of run 029 at commit
``fd4700a``, which carries sign-off's figures recorded from that build. No
layout stage ran again, since every stage's digest was unchanged
(``route-part`` and ``route-top`` took 1 s and 2 s). The run took 1,904 s
and ended with ``signoff: 17 passed, 0 failed`` (``030/make_signoff.txt``).

Sign-off passed with the release bars at both levels
(``030/signoff_part.txt``, ``030/signoff_top.txt``)::

    SIGNOFF PASS mps_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own step passed (``030/own_checks.txt``): approved cells, flat timing
in every mode at the three corners, flat clock insertion and skew at the
three corners, hold-buffer area, plain channels (30.24 um), scan shift on
all 8 chains, the four-state reset simulation, the views and their
read-back, the cell-usage report with its spares row, the rate on the RTL
and the final netlists, every self-test, and the IR drop summed over the
levels. So release 1.2 is signed off at ``fd4700a``.

Before and after
----------------

Power is sign-off's on the workload at the typical corner, split by ``make
power-breakdown`` (``030/power_by_class.txt``). The flops' clock-pin share
in that split is an estimate from the Liberty tables. Cells and area are
from the cell-usage report (``030/cell_usage.txt``), without fill.

==================================  ======================  ===========================
Figure                              Release 1.1 (run 026)   Release 1.2 (runs 029, 030)
==================================  ======================  ===========================
Spare cells, partition / top        0 / 0                   494 / 608 (2,584 block)
Cells, partition / top              21,656 / 32,675         22,631 / 32,956
Cell area, block                    1,767,692 um2           1,823,414 um2
Block power                         117.63 mW               118.07 mW
Flops / clock tree / gates          33.48 / 23.78 / 0.83    33.47 / 24.08 / 0.83
SRAMs / buffers / other logic       38.42 / 9.80 / 11.31    38.43 / 9.98 / 11.29
Partition / top's own cells         23.59 / 23.26 mW        23.73 / 23.15 mW
Setup, partition / top (sign-off)   +0.414 / +0.331 ns      +0.440 / +0.278 ns
Hold, partition / top (sign-off)    +0.004 / +0.025 ns      +0.045 / +0.083 ns
Flat setup (slow) / hold (fast)     +0.331 / +0.004 ns      +0.278 / +0.066 ns
Partition clock spread, slow        0.476 ns (view)         0.241 ns (repair stage)
Insertion and skew, slow            3.739 / 0.584 ns        3.464 / 0.410 ns
Insertion and skew, typical         2.325 / 0.360 ns (1)    2.179 / 0.274 ns
Insertion and skew, fast            1.552 / 0.248 ns        1.479 / 0.210 ns
Worst clock-pin slew, typical       passed, not kept        123.49 / 93.32 ps
Hold buffers, partition / top       2.29% / 2.62%           3.16% / 2.02%
IR drop summed, VDD / VSS           0.182% / 0.176%         0.175% / 0.166%
Strict antenna items, part / top    34 / 40 (worst 225.8)   0 / 0
Mutants, top / partition            26 / 29 of 30           27 / 29 of 30
Rate, latency                       3746, 13                3746, 13
==================================  ======================  ===========================

(1) Measured on release 1.1's layouts after run 026.

The spares add 2,584 cells and 40,715 um2 to the block and draw only
leakage. Power rose by 0.44 mW, 0.30 mW of it in the clock tree, which now
holds the balance stages of both levels. The block stays 4.4% under the
123.5 mW goal. Setup at the top fell from +0.331 to +0.278 ns. Its worst
path in this run is the core reset's recovery path, from the last stage of
``u_clock_reset/u_core_sync`` (clocked at 3.394 ns) through the reset tree
to ``u_xbar/slot_select[11]``. Why it moved between the releases was not
traced. Both levels keep more than the +0.20 ns that release 1.2 asks.

Hold at the fast corner is +0.045 ns in the partition (shift and capture
modes; func reads more) and +0.083 ns at the top at sign-off, and +0.066 ns
flat. Each is over the +0.020 ns of release 1.2, and it comes from the
repair stages' hold goal of 0.03 ns on routed wires, with a 0.1 ns margin
on the estimate. The sign-off SDC has no hold margin.

The surviving mutants are those that the README lists: three at the top,
the same three as in run 027, and one in the partition. Each is shown
there with the case that shows it.

Reports
-------

From ``030/own_checks.txt``::

    flat-timing: PASS flat timing (func slow): setup 0.278 ns (tns 0.000), hold 0.260 ns (tns 0.000)
    flat-timing: PASS flat timing (func fast): setup 3.123 ns (tns 0.000) not judged, hold 0.066 ns (tns 0.000)
    clock-insertion: PASS clock skew (func slow): spread 0.410 ns, limit 0.6 ns
    hold-area: PASS hold area (mps_part): 1431 hold buffers, 10423.7 um2 of 329600.3 um2 standard cells (3.16%), limit 10%, 1416 x sg13g2_buf_1, 13 x sg13g2_buf_2, 2 x sg13g2_buf_4
    ir-sum: PASS ir sum: VDD 0.175%, VSS 0.166% over the levels, limit 3%

The clock-insertion check's own limit is the specification's 0.6 ns. The
0.45 ns of release 1.2 is read from its figure here, not judged by the
check.

Views
-----

``make views`` wrote the hand-off views of both levels from this build, and
``make views-check`` read each back (both passed in this run). The top's
Liberty now gives clock tree paths of 2.916 to 3.304 ns at the slow corner,
1.819 to 2.078 ns at the typical one and 1.215 to 1.421 ns at the fast one.
These include the partitions' trees and lie 0.05 to 0.16 ns below the flat
figures (integration notes, Clock).

The merged top GDS, partitions included, is ``runs/mps_top_merged.png``.
The pictures with the spare clusters marked are in run 029's record.
