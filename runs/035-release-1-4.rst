Run 035: release 1.4
====================

Release 1.4 is commit ``dd47671``. This run is
``SIGNOFF_RELEASE=1 make signoff`` at that commit on run 034's build, with
no layout stage run again: every stage, the change and the copy's
synthesis reported up to date. It signs off ``mps_part``, ``mps_top``
(release 1.2's layout, built from this checkout) and ``mps_top_eco``
(design revision 2 with AWREADY and ARREADY cleared by the AXI4-Lite reset
alone, on that layout) with the release bars, and runs every own check on
both layouts.

Every step passed, in 4,348 s (``035/make_signoff.txt``)::

    signoff-part: SIGNOFF PASS mps_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-top: SIGNOFF PASS mps_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-eco: SIGNOFF PASS mps_top_eco: 32 passed; not applicable: rebuilt, faults
    signoff: 33 passed, 0 failed

The own steps include the floorplan check on the placed top and on the
changed top, and its self-test with a pin moved to the wrong edge.

The two tops' sign-off ran side by side after the partition's, 671 and
698 s. The ``record`` check found every figure within 2% of run 034's
record. From the sign-off of the changed top (``035/signoff_eco.txt``)::

    PASS  equiv        6 of 6 items passed, 177 s
    PASS  frozen       6 of 6 items passed, 223 s
    PASS  lvs          10 of 10 items passed, 509 s
    PASS  rtl          6 of 6 items passed, 563 s
    PASS  drc          3 of 3 items passed, 567 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The figures are those of run 034 (before-and-after table there). The
picture ``mps_top_eco_spares.png``, drawn again by ``make image-eco`` from
this build, is byte for byte the one of run 031, since the moved pin is not
visible at its scale.
