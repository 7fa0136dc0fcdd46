Run 009: post-route repair, partition signed off
================================================

Commit ``164c5b3``. ``make route-part views-part`` from the placement of run
005, now with the repair stage ``13_eco`` between detailed route and fill,
then ``signoff run signoff/mps_part.toml -j 8`` and the same with
``--record``.

Run 006 missed setup by 0.472 ns on single long nets that extract 1.4 to 1.7
times heavier than the global-route estimate. The new stage extracts the
routed database with the kit's RCX rules as the sign-off tool does, repairs
slew, load, setup and hold at the three corners on those parasitics, sizes up
the drivers that ``repair_design`` judges by its lighter estimate, legalizes
only the changed cells and reroutes their nets. On the layout of run 006 its
extraction reproduced the sign-off tool's failing figures exactly.

==========================  ===========  =========  ==========
Extracted, flow SDC (ns)    Setup slow   Hold slow  Hold fast
==========================  ===========  =========  ==========
routed, before repair       -0.295       +0.060     +0.002
re-routed, re-extracted     +0.027       +0.168     +0.050
==========================  ===========  =========  ==========

One round changed 30 cells and rerouted 61 nets, with no routing or antenna
violation. Stage times: clock tree 43 s, global route 130 s, detailed route
464 s, repair 387 s, fill 18 s, GDS 7 s.

The sign-off run, functional mode: setup +0.297 ns at the slow corner
(``head_row`` to an SRAM's ``A_MEN``), hold +0.123 / +0.068 / +0.031 ns at the
slow, typical and fast corners. The worst slew is 0.518 ns against 0.595 ns.
The worst load is 298.1 fF against 300 fF, which passes by 0.6%. DRC, LVS,
routing, antenna, grid and IR drop (0.13%) pass::

    SIGNOFF PASS mps_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The partition's clock spread at the
slow corner is 0.236 ns (the clock-tree stage report, unchanged since run 006), over its 0.20 ns share of the flat skew
budget. The sign-off tool does not judge that share, and no flat skew
measurement exists yet.

.. image:: mps_part_routed.png
