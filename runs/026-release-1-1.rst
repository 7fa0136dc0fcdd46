Run 026: release 1.1
====================

``SIGNOFF_RELEASE=1 make signoff`` ran on the clone of run 025 at commit
``5f92c4e``, which carries sign-off's figures recorded from that build. No
layout stage ran again, since every stage's digest was unchanged
(``route-part`` and ``route-top`` took 1 s and 2 s). The run took 2,091 s
and ended with ``signoff: 17 passed, 0 failed`` (``026/make_signoff.txt``).

Sign-off passed with the release bars at both levels::

    SIGNOFF PASS mps_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own step passed: approved cells, flat timing in every mode at the slow
and fast corners, flat clock insertion and skew, hold-buffer area, plain
channels (30.24 um), scan shift on all 8 chains, the four-state reset
simulation, the views and their read-back, the cell-usage report, the rate
on the RTL and the final netlists, every self-test, and the IR drop summed
over the levels. So release 1.1 is signed off at ``5f92c4e``.

Before and after
----------------

Power is sign-off's, on the workload at the typical corner, split by
``make power-breakdown`` (``026/power_by_class.txt``; the flops' clock-pin
share is an estimate from the Liberty tables).

==================================  ================  ================  ================
Figure                              Release 1.0       Candidate         Release 1.1
                                    (run 020)         (runs 023, 024)   (runs 025, 026)
==================================  ================  ================  ================
Block power                         154.45 mW         117.61 mW         117.63 mW
Flops                               60.95 mW          33.49 mW          33.48 mW
Clock tree                          32.64 mW          23.72 mW          23.78 mW
Clock gates                         0.01 mW (1)       0.83 mW (345)     0.83 mW (345)
SRAMs                               39.19 mW          38.42 mW          38.42 mW
Hold, repair and port buffers       7.49 mW           9.84 mW           9.80 mW
Other logic                         14.18 mW          11.31 mW          11.31 mW
Partition power                     29.89 mW          23.59 mW          23.59 mW
Top's own cells                     34.89 mW          23.24 mW          23.26 mW
Cells, partition / top              23,348 / 35,859   21,698 / 34,743   21,656 / 32,675
Cell area, block                    1,804,062 um2     1,783,477 um2     1,767,692 um2
Antenna diodes at the top           1,783             2,873             410
Setup, partition / top (sign-off)   +0.487 / +0.050   +0.455 / +0.200   +0.414 / +0.331
Hold, partition / top (sign-off)    +0.021 / +0.068   +0.020 / +0.026   +0.004 / +0.025
Flat setup (slow) / hold (fast)     +0.050 / +0.021   +0.200 / +0.020   +0.331 / +0.004
Insertion and skew, slow            3.451 / 0.292     3.497 / 0.630     3.739 / 0.584
Insertion and skew, fast            1.458 / 0.149     1.458 / 0.265     1.552 / 0.248
Hold buffers, partition / top       1.91% / 1.07%     2.26% / 1.60%     2.29% / 2.62%
IR drop summed, VDD / VSS           0.173% / 0.263%   0.175% / 0.161%   0.182% / 0.176%
Rate, latency (RTL and final)       3746, 13          3746, 13          3746, 13
==================================  ================  ================  ================

The block draws 23.8% less than release 1.0, under the 123.5 mW goal. The
flops lost 27.5 mW and the tree 8.9 mW. Against the candidate, the power is
the same within 0.02 mW. The top lost 2,463 diodes and 14,152 um2 of cell
area, and the clock balance at the repair stage made the insertion 0.24 ns
longer at the slow corner.

Timing margins that are thin
----------------------------

* Flat hold at the fast corner is +0.004 ns, from a partition flop to an
  SRAM's ``B_DIN`` in ``g_bank[0]`` (the same +0.004 ns as the partition's
  own sign-off). The partition's repair stage read its true margins only in
  this build, once the gated branches' wires were read, and it stops when
  every slack is at least zero.
* The flat clock spread at the slow corner is 0.584 ns against 0.6 ns. The
  partition's own registers take 0.476 ns of it (run 025).

Excerpts: ``026/signoff_part.txt``, ``026/signoff_top.txt``,
``026/own_checks.txt``, ``026/cell_usage.txt``, ``026/power_by_class.txt``
and ``026/make_signoff.txt``.
