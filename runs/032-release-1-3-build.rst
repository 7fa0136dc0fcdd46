Run 032: release 1.3 build
==========================

This build is release 1.3's layout. It is a clean clone of ``1517129`` with
an empty build folder, built in one run with no commit taken in between by
``SIGNOFF_RECORD=1 make signoff``: both levels from the checkout, the change
of design revision 2 on the routed top, sign-off of ``mps_part``,
``mps_top`` and ``mps_top_eco`` with their figures recorded, and every own
check on release 1.2's layout and on the changed one.

Layout
------

The partition took 2,194 s, the top 3,575 s, the change 164 s and the
copy's synthesis 29 s. The partition and the top came out identical to
release 1.2's (run 029): the top's final netlist is the same file. The
change gave the same netlist and the same DEF as the third try of run 031,
net for net::

    [INFO FLW-0411] 53 nets touched
    [INFO FLW-0421] 231 nets routed without their non-default rule
    [INFO FLW-0412] 0 routing violations
    [INFO FLW-0415] 0 routing violations, 0 nets over an antenna ratio

Sign-off
--------

=========================  ==========  ===========  ==============
Figure                     mps_part    mps_top      mps_top_eco
=========================  ==========  ===========  ==============
Verdict                    PASS        PASS         PASS
Setup (ns)                 +0.440      +0.278       +0.278
Hold (ns)                  +0.045      +0.083       +0.083
Power (mW)                 23.73       118.07       118.10
Worst clock-pin slew (ps)  123.5       93.3         93.3
=========================  ==========  ===========  ==============

The figures of all three configurations were recorded in
``runs/signoff.csv`` from this build.

Own checks
----------

On the changed top with release 1.2's partitions (``032/own_checks_eco.txt``):

* flat timing: func setup +0.278 ns at the slow corner, hold +0.066 ns at
  the fast corner, shift and capture met;
* flat insertion and spread: 3.464 and 0.408 ns (slow), 2.179 and 0.273 ns
  (typical), 1.479 and 0.210 ns (fast), over 12,150 clock pins;
* hold buffers 3.16% of the partition's cell area and 2.02% of the top's;
* every scan chain flushed, with the three new flops among the 272 spare
  flops on no chain;
* no control output unknown after reset;
* rate 3746 and latency 13 on the copy's RTL and on the final netlists,
  with PAIR_LAST clear and set;
* 17 of the top's 608 spares taken, 591 left;
* strict antenna deck: no item on the changed merged GDS (747 s).

The run ended with every step passing, in 10,319 s (``032/make_signoff.txt``)::

    signoff-part: SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff-eco: SIGNOFF PASS mps_top_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: 31 passed, 0 failed

``record`` is not applicable in a run that records. The sign-off of the
changed top took 1,691 s, most of it DRC of the merged GDS. Its ``frozen``
check found no cell added, removed, moved or resized and counted 284 nets
rerouted (see the integration notes, Design revision 2). Mutants of the
copy came to 27 of 30 with 20 of 20 in control logic, and the three
survivors are those of release 1.2 (integration notes, Verification).
Coverage of the copy is 100% of lines and 99.15% of branches.

The picture ``mps_top_eco_spares.png`` shows the changed top with the 17
spares taken in red and the other spares in grey. It was drawn by
``make image-eco`` from run 031's third try, whose DEF is the same as this
build's.

