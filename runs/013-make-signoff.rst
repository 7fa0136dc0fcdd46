Run 013: make signoff, first full run
=====================================

Commit ``95fc0fa``, in the build folder of runs 011 and 012, whose stage
digests matched the commit, so no layout stage ran again.
``TOP_REPAIRED=build/top/route/12_drt.odb make signoff`` ran the partition's
and the top's ``signoff run`` side by side (8 jobs each), then the own
checks. The top's run was stopped after 80 minutes, inside its DRC (three
decks still running on the merged 8.3 mm2 layout), because the session had
to end. Its drc, levels, goals, faults and record checks, and the summed IR
drop that needs the top's report, therefore did not run. The own checks were
run by hand with the same make targets on the same final files while the
sign-off runs went on.

Partition, every check::

    SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top, the checks that finished. Lock, design, size, placement, grid,
antenna, macros, crossings, bench, coverage, power, parasitics, corners, ir,
constrained, exceptions and sdc passed. These failed:

===========  ======  ==========================================================
Check        Result  Figure or cause
===========  ======  ==========================================================
structure    fail    two constant response bits and four unread address bits
                     that the specification fixes; listed under ``[[allow]]``
                     since, and ``--only structure`` then passes
equiv        fail    8 of 752 macro inputs, the partitions' ``scan_in`` pins
                     that scan stitching rewires (``tool:`` row)
slack        fail    setup -2.049 ns, func, slow, ``u_part1/drain_valid`` to
                     ``u_drain/data_word[11]``, 72 endpoints
electrical   fail    141 slew misses (worst 3.998 ns against 2.507 ns) and
                     32 load misses (469.9 fF against 300 fF) on the drain nets
routing      fail    one short and three spacing misses on TopMetal1
lvs          fail    the same short; the partition's run was not yet finished
gatesim      fail    every final-netlist run: partition assertion 'drain read
                     of a word with an update in flight'; synthesized netlist
                     passes
clocks       fail    one clock pin at 150.26 ps of slew, typical corner
rtl          fail    691 crossbar registers differ in the random runs, and the
                     8 ``scan_in`` pins
===========  ======  ==========================================================

Own checks on the final layouts:

=========================  ======  ============================================
Check                      Result  Figure
=========================  ======  ============================================
cells, both levels         pass    approved cells only; partition 23,270
                                   placed cells, top 34,624
hold-buffer area           pass    partition 2.12%, top 1.25%
plain channels             pass    two, 30.24 um each
flat timing, func slow     fail    setup -2.078 ns (tns -30.1 ns)
flat timing, other cases   pass    shift and capture setup +23.2 ns, hold
                                   +0.139 ns slow and +0.040 ns fast
flat clock insertion       pass    latest 3.461 ns, spread 0.300 ns (slow);
                                   1.465 ns, 0.152 ns (fast); 12,147 pins
scan shift simulation      pass    8 chains of 1,514 to 1,515 flops
four-state reset sim       pass    every control output defined
summed IR drop             not run the top's sign-off report was not written
=========================  ======  ============================================

The side-by-side order was a fault of the driver: the top's LVS and levels
checks read the partition's finished run. ``scripts/signoff.sh`` now runs
the partition first.
