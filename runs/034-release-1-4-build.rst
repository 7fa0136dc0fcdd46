Run 034: release 1.4 build
==========================

This build is release 1.4's layout. It mends two faults of release 1.3. A
core reset cleared AWREADY and ARREADY in mid-cycle, so a master that
sampled them before the ``axil_clk`` edge could count an AW or AR beat that
the slave did not take, and the port then hung until ``axil_rst_n``. And
``make signoff`` never ran the top's floorplan check.

Cause and fix
-------------

``mps_clock_reset`` made ``ready_reset_n = core_reset_n & axil_reset_n``
for the two address ready flops of ``mps_axil``, and ``core_reset_n``
follows the ``rst_n`` pin at once through its synchronizer. The other flops
of the slave follow ``axil_reset_n`` alone. Sign-off could not see it:
``rst_n`` has no input delay, and its crossing is released through a
synchronizer. Revision 2's patch now clears the two flops by the AXI4-Lite
reset alone, and drops ``ready_reset_n``. Under ``rst_n`` they fall at the
first ``axil_clk`` edge after the core side closes, a beat taken up to that
edge is answered with SLVERR one ``axil_clk`` cycle later, and the port
works on.

On the routed top this is one moved pin and no cell. ``ready_reset_n`` is
the NOR at ``u_clock_reset/_24_`` of ~``core_reset_n`` and
~``axil_reset_n``, and its input A moves from the buffered
~``core_reset_n`` (``u_clock_reset/net7594``) to ~``axil_reset_n``
(``u_clock_reset/_01_``), which already reaches its input B. The change
stage gave::

    [INFO FLW-0406] cut u_clock_reset/_24_/A from u_clock_reset/net7594
    [INFO FLW-0405] joined u_clock_reset/_24_/A to u_clock_reset/_01_
    [INFO FLW-0411] 55 nets touched
    [INFO FLW-0412] 0 routing violations
    [INFO FLW-0415] 0 routing violations, 0 nets over an antenna ratio

The bench of revision 2 now checks that no AXI4-Lite output changes over a
``clk`` edge that is not an ``axil_clk`` edge, and that AWREADY and ARREADY
are low from the first ``axil_clk`` edge after edge a. Its ``core_reset``
run drops ``rst_n`` after the master's sample and before the edge at which
the master counts the beats of a DRAIN_DELAY write, an ID read and a MAP
write. On release 1.3's patched RTL with this bench, each access hangs
(``034/bench_core_reset.txt``)::

    ERROR cycle 153273: write 0x000c with its beats counted at edge a: no answer within 20 cycles, the AXI4-Lite port hangs
    ERROR cycle 153847: read 0x0000 with its beats counted at edge a: no answer within 20 cycles, the AXI4-Lite port hangs
    ERROR cycle 154421: write 0x5134 with its beats counted at edge a: no answer within 20 cycles, the AXI4-Lite port hangs

On the mended patch each is answered with SLVERR at edge a + 2, and the
read-back and the DRAIN_DELAY write and read after the clearing pass.

The top's floorplan check failed every chain when it was first run on the
placed top. That was a fault of the check, which named each partition by
the scan input that the chain enters instead of the scan output that the
settings give. With that mended, it passes on the placed top and on the
changed top's final database, and ``make signoff`` now runs it on both.

Build
-----

The machine was new, so the build folder was empty. The partition took
2,156 s and the top 3,796 s, from stage inputs that equal those of release
1.3, and the change 164 s. Sign-off found the figures of ``mps_part`` and
``mps_top`` equal to run 032's record, so both levels came out as release
1.2's layout again. ``SIGNOFF_RECORD=1 make signoff`` then ran at
``71a8423`` on that build in 5,089 s, the layout stages reporting up to
date (``034/make_signoff.txt``)::

    signoff-part: SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff-eco: SIGNOFF PASS mps_top_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: 33 passed, 0 failed

Before and after
----------------

=======================================  ======================  ======================
Figure                                   Release 1.3 (run 032)   Release 1.4 (run 034)
=======================================  ======================  ======================
Cells added, removed, moved or resized   0                       0
Spare cells taken at the top             17 of 608               17 of 608
Existing pins moved                      4                       5
Nets rerouted (sign-off's count)         284 (34 with new        288 (36 with new
                                         pins, 19 new, 3         pins, 19 new, 5
                                         neighbours, 228 clock   neighbours, 228 clock
                                         nets re-marked)         nets re-marked)
Setup / hold, changed top                +0.278 / +0.083 ns      +0.278 / +0.083 ns
Flat setup (slow) / hold (fast)          +0.278 / +0.066 ns      +0.278 / +0.066 ns
Flat insertion and spread, slow          3.464 / 0.408 ns        3.464 / 0.408 ns
Power on the workload                    118.10 mW               118.10 mW
Reference netlist of the copy            23,309 cells            23,293 cells
Mutants, copy (control)                  27 of 30 (20 of 20)     27 of 30 (20 of 20)
Coverage, copy (lines / branches)        100% / 99.15%           100% / 99.14%
Floorplan check, placed and changed top  not run                 pass
=======================================  ======================  ======================

The five neighbours that the router moved are ``u_drain/net3370``,
``u_drain/net7380``, ``u_regs/_0362_``, ``u_regs/_0480_`` and
``u_regs/net2727``. This split of sign-off's 288 (36, 19, 5 and 228) was
counted by comparing each net's pins and wiring in the top's final DEF with
those of the change, with a scratch script that is not in the repository.
Sign-off's count itself is the ``frozen`` check's.

Report lines
------------

From the sign-off of the changed top (``034/signoff_eco.txt``)::

    PASS  frozen       6 of 6 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 520 s
    PASS  lvs          10 of 10 items passed, 603 s
    PASS  drc          3 of 3 items passed, 2020 s
    PASS  goals        7 of 7 items passed, 0 s

From the own checks on the changed top (``034/own_checks.txt``)::

    PASS pin sides: 404 pins on their interfaces' edges
    PASS partition abstract: Metal1 to Metal5 blocked, TopMetal1 over 6%, 134 south pins on clear columns
    PASS flat timing (func slow): setup 0.278 ns (tns 0.000), hold 0.260 ns (tns 0.000)
    PASS flat timing (func fast): setup 3.122 ns (tns 0.000) not judged, hold 0.066 ns (tns 0.000)
    PASS clock skew (func slow): spread 0.408 ns, limit 0.6 ns
    s_axil_awready: PASS, first 1 at clock 532 after the release
    s_axil_arready: PASS, first 1 at clock 532 after the release
    antenna-strict: 0 items in 31 rules
    PASS ir sum: VDD 0.175%, VSS 0.166% over the levels, limit 3%

The two new steps, the floorplan check on the placed top and on the changed
top, brought the own steps from 31 to 33. The rate is 3746 with latency 13
on the copy's RTL and on the final netlists, with PAIR_LAST clear and set.

Not checked
-----------

Sign-off still cannot see an asynchronous reset that reaches an output in
mid-cycle, for the reasons above. The bench's ``core_reset`` run holds the
AXI4-Lite outputs to ``axil_clk`` edges, and the reset simulation checks
only their values after the release. Under ``rst_n`` the interface
specification lets ``lane_ready`` and ``m_axis_tvalid`` fall at the pin's
fall, in mid-cycle. A partner that samples them early can count a transfer
that the reset dropped, but the data is lost to the reset either way and no
answer is owed, so no port waits. Release 1.3's patched RTL with the new
bench was run on ``core_reset`` only. The random start states of the bench
were not run on the new ``core_reset``.
