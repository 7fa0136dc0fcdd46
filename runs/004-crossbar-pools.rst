Run 004: crossbar with lane slot pools
======================================

Commit ``e79bc8b``. In run 001 ``mps_xbar`` took 24,825 of the top's 30,851
cells, and after placement its ``slot_data`` paths were the top's worst
register paths (-1.93 ns). Each of its 16 slots could take any of the 16
streams. Four schemes were tried on copies of the RTL, each with the full
testbench and a Yosys synthesis of the crossbar alone on the restricted slow
Liberty:

==================================  ==========  ======  ============
Scheme                              Workload    Cells   Ideal slack
==================================  ==========  ======  ============
Any stream to any slot (before)     3762        16,852  2.37 ns
Stream s to slot s mod 4            3646        7,807   3.38 ns
s mod 4, bank-aware                 3693        7,836   4.23 ns
Lane pools                          3692        10,562  2.55 ns
Lane pools, bank-aware (chosen)     3746        13,526  3.17 ns
==================================  ==========  ======  ============

The throughput was to stay unchanged, which we took as within 1% of 3762.
Only the bank-aware lane pools kept it (-0.4%). Slots ``2l`` and ``2l+1`` of
a partition take only the eight streams of local lane ``l``, and a request is
eligible only while its bank has a credit after the same-bank requests ahead
of it. With ORFS the crossbar fell from 24,825 to 21,000 cells and the top
from 30,851 to 27,032 (``make check-cells``).

The new crossbar drew a new set of mutants: 21 of 30 were caught, against
26 needed, so the bench needs further tests of the allocator.
