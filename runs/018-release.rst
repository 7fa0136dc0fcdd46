Runs 018 to 020: release bars at both levels, release 1.0
===========================================================

All three runs are ``SIGNOFF_RELEASE=1 make signoff`` on a fresh clone, with
``build/`` linked to the shared build cache. The layouts are those of run
016 (commit ``ebdd343``), and no layout stage ran again.

=====  ===========  ========================================  ==========================
Run    Commit       Change against the run before              Result
=====  ===========  ========================================  ==========================
018    ``0f6f107``  hand-off Liberty with ``pg_pin``           SIGNOFF PASS at both
                    supplies, SDC resolved per corner, the     levels with the release
                    bench's new checks on reads in traffic,    bars, 17 of 17 own steps
                    clearing, ``lane_ready``, reset order,
                    divider and low credits
019    ``a0ef4ef``  markers around both resets, split          SIGNOFF PASS at both
                    write and read beats, timed merge and      levels with the release
                    map hold, drain start in traffic, STATUS   bars, 17 of 17 own steps
                    sweep with a sticky bit
020    ``4108209``  exact phase of each event for a           SIGNOFF PASS at both
                    CTRL.PHASE write on a stalled lane, a      levels with the release
                    read offered ahead of both write beats     bars, 17 of 17 own steps
=====  ===========  ========================================  ==========================

Run 020 is release 1.0. Its excerpts are ``020/make_signoff.txt`` and
``020/signoff_checks.txt``, and the views' read-back is
``020/views_check.txt``.

The release bars
----------------

With ``--release`` sign-off runs every check and accepts no open item. Two
things differ from run 017. The top's DRC ran the kit's main deck only,
since the release notes that the extra rules are not run on a design of over
10,000 cells; runs 017 and the separate DRC run before it ran them on the
same GDS, with no violation. The project's own row in ``signoff/pending``
(the strict antenna deck) is not a sign-off check and does not hold a
release.

Testbench
---------

Each new check was first seen to fail on a copy of the bench with a wrong
expectation (for example a merged entry expected at E14, or a read taken
with the first write beat), and then passed on the RTL. No check failed on
the RTL. The mutant and coverage figures are those of run 017: 28 of 30 at
the top (20 of 20 in control logic), 29 of 30 in the partition (19 of 20),
branches 99.18% and 98.84% (runs 019 and 020). The 12 bench runs take
14.1 s of RTL simulation at the top and 13.2 s in the partition in run 020
(sign-off's figure, limit 40 s), and Verilator's C++ for the bench is
9.53e6 bytes, which g++ builds in about 20 s.

Views
-----

``make views`` wrote the Liberty of both levels again with ``pg_pin``
groups for VDD and VSS, and each mode's SDC resolved for each corner by
``write_sdc``. ``make views-check`` timed the hand-off netlists and SPEF
with the resolved files within 3 ps of sign-off in every mode and corner,
linked the top under a one-instance chip at each corner, and opened both
GDS files. Its self-test reported all four planted faults.

Not run or not checked
----------------------

* Density was not checked by the DRC at either level (sign-off's note).
* The strict antenna deck was not run again, since the GDS is unchanged
  since run 016.
