Run 017: first clean make signoff, SIGNOFF PASS at both levels
================================================================

Commit ``c72867e``, layouts of run 016 (commit ``ebdd343``), checked out
into a fresh clone whose ``build/`` links to the shared build cache. Every
layout stage found its digest unchanged and was not run again. ``make
signoff`` with ``SIGNOFF_JOBS=10`` took 52 minutes: the partition's sign-off
run 11 minutes, the top's 37 (most of them in DRC), with the own checks beside
them. ``signoff: 17 passed, 0 failed`` (``017/make_signoff.txt``).

==========  ==========================================================  =========
Level       Verdict                                                     Checks
==========  ==========================================================  =========
mps_part    SIGNOFF PASS (frozen, rebuilt, levels, faults n/a)          30 passed
mps_top     SIGNOFF PASS (frozen, rebuilt, faults n/a)                  31 passed
==========  ==========================================================  =========

What changed since run 016
--------------------------

The testbench of ``5e49b77`` came back in a form that Verilator compiles in
seconds. Verilator inlines every task into its caller, so the old test
process had become one C++ function of 225,878 lines, which g++ had not
compiled after 43 minutes. Register accesses, resets and traffic now run in
service processes that the tests hand requests to, and each test runs in a
process of its own. The generated C++ fell from 22.35 MB to 7.83 MB, and the
bench's build takes 18.5 s.

=================================  ==========  ==========
Bench figure                       Run 016     Run 017
=================================  ==========  ==========
Top mutants, all                   25 of 30    28 of 30
Top mutants, control logic         20 of 20    20 of 20
Partition mutants, all             28 of 30    29 of 30
Top branches covered               97.95%      99.18%
Partition branches covered         97.67%      98.84%
Top gatesim                        fails       24 of 24
=================================  ==========  ==========

The gatesim failure of run 016 was the bench's start-up: both resets fell
while the spine's synchronizer could already start low, so an RTL
partition's clears saw no falling edge and its flops were clocked from a
random state. ``bring_up`` now holds ``test_mode`` high for half a step
while the resets fall, which passes the edge straight to every clear.
``scripts/bench.sh`` gained ``BENCH_SEEDS``, which repeats every run from
random start states as gatesim does; seeds 1 to 3 pass.

The top's DRC and LVS were first run alone (``signoff run --only drc,lvs``,
``017/top_drc_lvs.txt``) on the same layouts: DRC clean in 29 minutes and
LVS matched in 6, where run 016 had stopped them after 100 minutes on a
loaded machine. The top's main figures were recorded before the full run
(``--only ... --record``), since ``runs/signoff.csv`` held none for it.

``make signoff`` now runs the own layout checks in a background group beside
the two sign-off runs, adds ``make views``, the cell-usage report and the
measured rate, and runs ``ir-sum`` and ``views-check`` after them, since
those read the sign-off reports.

Figures
-------

============================================  ==================================
Figure                                        Run 017
============================================  ==================================
Top setup / hold (sign-off, partition views)  +0.050 ns / +0.068 ns
Partition setup / hold (sign-off)             +0.487 ns / +0.021 ns
Flat timing, func                             setup +0.050 ns (slow), hold
                                              +0.021 ns (fast)
Flat insertion / skew                         3.451 / 0.292 ns slow,
                                              1.458 / 0.149 ns fast
Hold buffers                                  1.91% partition, 1.07% top
Summed IR drop                                VDD 0.173%, VSS 0.263%
Power (sign-off workload)                     154.45 mW top, 29.89 mW a
                                              partition (included)
Scan shift                                    8 chains of 1,514 or 1,515 flops
Sustained rate                                3746 events per 1,000 cycles
============================================  ==================================

The worst setup path at the top is the one of run 016
(``016/top_worst_setup.txt``). The top's DRC notes that density was not
checked. The strict antenna net of run 016 stands (``signoff/pending``).
