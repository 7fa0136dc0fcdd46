Run 033: release 1.3
====================

Release 1.3 is commit ``8b97e10``. This run is
``SIGNOFF_RELEASE=1 make signoff`` at that commit on run 032's build, with
no layout stage run again: every stage, the change and the copy's
synthesis reported up to date. It signs off ``mps_part``, ``mps_top``
(release 1.2's layout, built from this checkout) and ``mps_top_eco``
(design revision 2 on that layout) with the release bars, and runs every
own check on both layouts.

Every step passed, in 4,011 s (``033/make_signoff.txt``)::

    signoff-part: SIGNOFF PASS mps_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-top: SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-eco: SIGNOFF PASS mps_top_eco: 32 passed; not applicable: rebuilt, faults
    signoff: 31 passed, 0 failed

The two tops' sign-off ran side by side after the partition's, 540 and
544 s. Every figure lies within the record of run 032.

Before and after
----------------

Release 1.2's figures are those of runs 029 and 030, release 1.3's those of
runs 032 and 033, which agree.

=======================================  ======================  ======================
Figure                                   Release 1.2             Release 1.3
=======================================  ======================  ======================
Cells of the top                         32,956                  32,956 (0 added,
                                                                 removed, moved or
                                                                 resized)
Spare cells taken at the top             0 of 608                17 of 608 (3 flops,
                                                                 14 gates)
Nets rerouted (sign-off's count)         n/a                     284 (34 with new
                                                                 pins, 19 new, 3
                                                                 neighbours, 228 clock
                                                                 nets re-marked)
Setup, partition / top                   +0.440 / +0.278 ns      +0.440 / +0.278 ns
Hold, partition / top                    +0.045 / +0.083 ns      +0.045 / +0.083 ns
Flat setup (slow) / hold (fast)          +0.278 / +0.066 ns      +0.278 / +0.066 ns
Flat insertion and spread, slow          3.464 / 0.410 ns        3.464 / 0.408 ns
Flat insertion and spread, typical       2.179 / 0.274 ns        2.179 / 0.273 ns
Flat insertion and spread, fast          1.479 / 0.210 ns        1.479 / 0.210 ns
Worst clock-pin slew, top                93.3 ps                 93.3 ps
Power on the workload                    118.07 mW               118.10 mW
IR drop summed, VDD / VSS                0.175% / 0.166%         0.175% / 0.166%
Strict antenna deck, merged top          no item                 no item
Mutants, top                             27 of 30 (20 of 20      27 of 30 on the copy
                                         control)                (20 of 20 control)
Coverage, top (lines / branches)         100% / 99.15%           100% / 99.15% on the
                                                                 copy
Rate / latency                           3746 / 13               3746 / 13, PAIR_LAST
                                                                 clear and set
=======================================  ======================  ======================

The top's worst path is the same in both releases,
``u_xbar/candidate_ahead[44]`` to ``u_xbar/head_part[13]`` at +0.278 ns
(run 030, Worst path of the top). The change's own paths keep at least
2.3 ns of setup slack, and ``m_axis_tlast`` keeps its port buffer and meets
its 3.4 ns output budget with 3.33 ns to spare (run 031).

Report lines
------------

From the sign-off of the changed top (``033/signoff_eco.txt``)::

    PASS  equiv        6 of 6 items passed, 136 s
    PASS  frozen       6 of 6 items passed, 138 s
    PASS  lvs          10 of 10 items passed, 409 s
    PASS  rtl          6 of 6 items passed, 409 s
    PASS  drc          3 of 3 items passed, 426 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

From the own checks (run 032, ``032/own_checks_eco.txt``)::

    PASS clock skew (func slow): spread 0.408 ns, limit 0.6 ns
    scan-sim: 272 flops on no chain: 272 spare flops (64 in the top, 52 in
      each partition, 272 with scan enable on a tie cell), 3 of which drive
      a load (spare_c07_flop0, spare_c08_flop0, spare_c28_flop0)
    mps_top spares taken by the change (eco/revision2.tcl): 17 of 608, 591 left

.. image:: mps_top_eco_spares.png
   :width: 600

The changed top, with the 17 spares that revision 2 takes in red
(clusters c07, c08 and c09 by the register block, c28 by the drain's stream
register and c31 by the east pins) and the other spares in grey.

Not checked
-----------

The views of the changed top (``build/views/mps_top_eco``) were written and
read back by ``make views-check``. Their Liberty, like the top's, rests on
the partitions' Liberty, so its figures are estimates. The simulations run
without cell delays for activity, so power leaves out glitches, as in
release 1.2.
