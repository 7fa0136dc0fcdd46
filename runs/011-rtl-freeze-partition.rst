Run 011: RTL freeze, the partition at its frozen outline
========================================================

Commits ``d373ae9`` to the one that adds this record. The RTL is frozen at ``e79bc8b``. The
synthesized partition has 16,888 standard cells and four SRAMs, 841,542 um2 in all, of which the four
SRAMs take 602,600 um2. At 52% utilization over a core 1,589.76 um wide that
gives a core height of 1,018.0 um, or 269 rows, and a partition of
1,605.12 x 1,031.94 um (52.1%). The die keeps 3,279.84 x 2,525.04 um (1.3:1),
so the spine grows from 302.4 to 415.8 um. ``make route-part views-part`` on
4 threads, 8 for detailed route and repair.

Global route. With the first plan's 230 um queue band the lower band was only
347 um high, and global route stopped with overflow in the middle of it::

    Metal3           161892         68350           42.22%             3 /  1 / 58
    Metal5           290781         58619           20.16%             4 /  0 / 117
    Total            776942        214884           27.66%             9 /  3 / 189
    [ERROR GRT-0116] Global routing finished with congestion.

The congested cells lie between x = 800 and 1,000 um, below the east map
SRAM's port A pins, and 1,750 of the nets through them belong to the group
configuration, whose five read ports fan out across the band. A placement
density of 0.45 in place of 0.55 spread the cells but not the demand (199
overflows) and made the clock spread worse, so it was dropped. Narrowing the
queue band to 180 um gave the lower band 397 um, and global route then had no
overflow at 25.6% usage.

Clock tree. At the frozen outline the tree builder's leaves spread over
0.29 ns at the slow corner (0.34 ns at the lower density). The late leaves sit
in the south-east corner, where one branch buffer drives leaves up to 500 um
away, and no approved buffer is stronger than ``sg13g2_buf_8``. A trim step
(``flow/common/clock_trim.tcl``) now slows the early branches instead. It
weakens leaf and parent buffers whose subtree arrives early by more than
0.06 ns, with the wires estimated again after each round, and puts one more
stage ahead of leaves that are still early at the weakest drive. Registers
hung on branch nets get their own leaf buffer against the latest arrival.

==========================  ================  ================
Placement estimate          Slow spread (ns)  Fast spread (ns)
==========================  ================  ================
tree builder alone          0.291             0.182
with the trim               0.152             0.124
==========================  ================  ================

The trim raised the mean insertion at the slow corner from 1.87 to 1.99 ns.

Routed result. Stage times: clock tree 66 s, global route 89 s, detailed
route 370 s, repair 329 s, fill 18 s, GDS 5 s. Extracted before the repair
stage, setup missed by 0.444 ns at the slow corner. One repair round changed
27 cells, routed 55 nets again, and left no routing or antenna violation:

=====================  ===========  =========  =========
Extracted, flow SDC    Setup slow   Hold slow  Hold fast
=====================  ===========  =========  =========
routed                 -0.444       +0.120     +0.017
repaired, rerouted     +0.105       +0.138     +0.051
=====================  ===========  =========  =========

545 hold buffers take 1.3% of the standard-cell area at the clock-tree stage.
The views are now written from the flow SDC, whose ``scan_en`` and
``test_mode`` are free, so the Liberty views carry setup and hold arcs for
``scan_en``, ``test_mode`` and ``scan_in`` and a clock arc to ``scan_out``.

Sign-off. The first ``signoff run`` on this layout failed its clocks check:
with leaves weakened to ``sg13g2_buf_1`` the clock pins reached 213 ps of slew
at the typical corner, against 150 ps (1,761 of 2,212 pins). The trim now
stops where the placement estimate of the slow slew reaches 0.15 ns, and
checks its last round again on fresh wires. Built again from the clock tree
on, the partition gives::

    SIGNOFF PASS mps_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

===========================  ===============================
Figure (sign-off report)     Value
===========================  ===============================
setup, slow, extracted       +0.084 ns
hold, fast                   +0.040 ns
clock skew                   0.196 ns (share 0.20 ns)
mean clock latency           1.888 ns
worst clock-pin slew, typ    104 ps (limit 150 ps)
IR drop                      0.09%
placed cells, cell area      23,270, 322,470 um2
===========================  ===============================

The figures are in ``runs/signoff.csv`` (``--record``).

Testbench. A third round of tests (commit ``c0ff661``) added a run that
drives each bank's credit down to one to three in a cycle with no return,
and checks of the answer times of quiet register accesses. ``signoff run
--only mutants`` then caught 25 of 30 top mutants (20 of 20 in control
logic, 26 needed), against 23 before, and the partition stayed at 27 of 30.
``--only coverage`` gave 100% of lines and 97.95% of branches at the top and
100% and 97.67% in the partition.

.. image:: mps_part_routed.png
