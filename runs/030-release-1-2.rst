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
123.5 mW goal. Setup at the top fell from +0.331 to +0.278 ns, and both
levels keep more than the +0.20 ns that release 1.2 asks. The top's worst
path and the cause of the move are traced below.

Hold at the fast corner is +0.045 ns in the partition (shift and capture
modes; func reads more) and +0.083 ns at the top at sign-off, and +0.066 ns
flat. Each is over the +0.020 ns of release 1.2, and it comes from the
repair stages' hold goal of 0.03 ns on routed wires, with a 0.1 ns margin
on the estimate. The sign-off SDC has no hold margin.

The surviving mutants are the four that the README lists: three at the
top, the same three as in run 027, and one in the partition. The
integration notes (Verification) explain each with the case that shows it.

Worst path of the top
---------------------

This record first named the core reset's recovery path, from
``u_clock_reset/u_core_sync/stage[1]`` to ``u_xbar/slot_select[11]``, as the
top's worst path. That was wrong. Sign-off's setup report lists its path
groups one after another, and the asynchronous group comes first, so that
path heads the report at +3.219 ns (func mode, slow corner). By slack across
every group, the worst path is in group ``clk``, from
``u_xbar/candidate_ahead[44]`` to ``u_xbar/head_part[13]``, at +0.278 ns.
The flat check gives the same endpoint at +0.28 ns. The next two endpoints,
``u_xbar/candidate_bank[10]`` (+0.304 ns) and ``u_xbar/head_part[12]``
(+0.315 ns), start at the same register and pass the same buffer. In release
1.1 the worst path was ``u_xbar/candidate_ahead[30]`` to
``u_xbar/candidate_bank[4]`` at +0.331 ns (run 026). Release 1.2 times that
path at +0.420 ns, with 0.028 ns less clock against it and 0.053 ns less
data delay.

From sign-off's setup report of this run (func, slow), with the path's
launch and capture clock pins, its largest net and its close::

    Path Group: clk
                        0.0621    0.0028    3.5836 ^ u_xbar/candidate_ahead[44]$_DFF_PN1_/CLK (sg13g2_sdfrbpq_1)
         8   266.0564    0.3570    0.4176    5.9716 v u_xbar/fanout7156/X (sg13g2_buf_4)
                                             10.9414   data arrival time
                        0.0864    0.0034   11.6464 ^ u_xbar/head_part[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2600   11.3864   clock uncertainty
                                  0.2371   11.6235   clock reconvergence pessimism
                                 -0.4041   11.2194   library setup time
                                              0.2780   slack (MET)

Release 1.1's sign-off report does not show this pair, because it lists five
paths a group and its one into ``head_part[13]`` starts at ``head_part[21]``
(+0.410 ns). We timed the pair with an OpenSTA session of our own on each
release's sign-off database and SPEF, the partition's slow view and the func
SDC (unchanged between the releases). That session gave the same worst
slacks as sign-off (+0.3308 and +0.2780 ns). Times are in ns. The capture
clock is counted from its own edge, one period of 8.51 ns later.

=======================================  ==========================  ==========================
Stage                                    Release 1.1 (run 026)       Release 1.2 (run 030)
=======================================  ==========================  ==========================
Launch clock at ``candidate_ahead[44]``  3.751                       3.584
Capture clock at ``head_part[13]``       3.264                       3.136
Pessimism removed (shared to level 2)    0.252                       0.237
Clock against the path                   0.235                       0.211
Clock to Q                               0.367                       0.370
``_19826_``, ``_19857_``, ``_19858_``    1.291                       1.312
Net of ``_19859_`` (eight gates)         0.439, 248 fF               0.706, with ``fanout7156``
                                                                     (266 fF)
``_23712_`` to ``_26473_``, 17 cells     3.270                       3.265
Wire buffer and last cells to D          1.655 (6 cells)             1.705 (8 cells)
Data, clock pin to D                     7.023 (27 cells)            7.358 (30 cells)
Setup time (slew at D)                   0.484 (0.564)               0.404 (0.308)
Slack                                    +0.508                      +0.278
=======================================  ==========================  ==========================

The clock did not cause the move. Both registers sit on the spine's ungated
register tree, whose branches part at ``clkbuf_2_0_0_clk_regs``, so only the
2.49 ns in front of that buffer is shared. About 0.11 ns of the 0.211 ns
against the path is real skew, half of it at the launch leaf's parent
``clkbuf_5_2_1_clk_regs``, which drives 205 fF. The other 0.10 ns is the 5%
late and early derates on the 1.09 and 0.88 ns of the two branches below the
split. Release 1.1 lost 0.235 ns in the same place. Both arrivals came about
0.16 ns earlier in release 1.2, because the root chain ahead of the register
tree is two buffers shorter. That shift is common to both ends and only
takes 0.015 ns off the pessimism removed. The spine's subtree balance, new
in this release, changed neither branch: its edits in run 029 went to the
stream FIFO words of ``u_drain`` and two other ``u_xbar`` subtrees.

The data path is 0.335 ns slower, and one net accounts for 0.267 ns of that.
``u_xbar/_19859_`` (``sg13g2_buf_4``) drives eight gates spread over 597 x
197 um. The driver and the spread of its gates are as in release 1.1, where
it drove them directly. In this build the detailed-route stage's antenna
repair put a diode (``ANTENNA_207``) on that net, and the timer counts the
diode as a ninth load against ``set_max_fanout 8``. The first round of the
top's repair stage (``repair_design``, which reported four fanout
violations) then moved all eight gates behind a new ``u_xbar/fanout7156``,
about 145 um west of the driver. ``_19859_`` now drives that buffer and the
diode (85 fF), and the buffer drives 266 fF. The buffer is absent from the
routed database and present after repair. The flow's own fanout count leaves
diodes out, as the flow's notes say sign-off does, so the flow reported no
fanout miss on that net. The detailed-route script did not change between
the releases, so the diode comes from a different route, not a different
rule. What moved that route was not traced. The path's last cells take
another branch to the same gate ``_29593_``, now a stronger ``a21oi_2``,
whose sharper edge at D saves 0.080 ns of setup.

Recovery, not tried in this run:

* Repair could leave diodes out of the fanout count, for example by lifting
  the fanout limit while ``repair_design`` runs, as the data slew target is
  set only then. The flow's own fanout check would still hold real loads to
  eight. The three worst paths pass ``fanout7156``. With the net driven
  directly as in release 1.1 they would gain about 0.25 ns, and the worst
  path would become ``u_xbar/candidate_ahead[30]`` to
  ``u_xbar/head_part[17]`` at +0.381 ns.
* A later clock for the capture leaf ``clkbuf_leaf_145_clk_regs`` would help
  all three worst endpoints, which hang on it. Paths launched from its
  registers have +0.538 ns of setup at the slow corner. At the fast corner
  (own session) they have +0.126 ns of hold, and paths into them +0.205 ns.
  About 0.1 ns, one balance stage at the slow corner, would take the three
  to about +0.38 to +0.42 ns.
* The subtree balance's window does not reach this pair. It moves only
  subtrees outside 3.073 to 3.443 ns from the clock port (run 029's last
  round), and the two registers sit at about 3.34 and 3.22 ns without
  derates. Catching the capture leaf would need a reach of about 0.2 ns
  instead of 0.35 ns, which would add stages to every spine subtree below
  that.
* The derate's 0.10 ns comes from the tree stage parting the two registers
  at level 2. Keeping the candidate and head registers under one deeper
  branch would cut it, but the repair stage cannot do that.

Release 1.2's flow was not changed for this record. The recovery figures
come from slacks on this build, with no new routing, and the fast-corner
hold figures come from the own session alone.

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
