Run 037: release 1.5
====================

``SIGNOFF_RELEASE=1 make signoff`` at ``639854c`` on run 036's build. No
layout stage of the base layers ran again, and both revisions' changes were
up to date. The run took 4,999 s.

Verdicts
--------

=================  ==============================================  ========
Configuration      Layout                                          Verdict
=================  ==============================================  ========
``mps_part``       the partition of release 1.2                    SIGNOFF PASS, 30 checks
``mps_top``        revision 1, one pin moved on the base layers    SIGNOFF PASS, 32 checks
``mps_top_eco``    revision 2, release 1.4's changed top           SIGNOFF PASS, 32 checks
=================  ==============================================  ========

Every own step passed (``signoff: 36 passed, 0 failed``), among them
the new ``check-floorplan-final`` and ``antenna-strict-top`` on revision 1's
final database and merged GDS. The step lines are in ``037/make_signoff.txt``.

``frozen`` on ``mps_top``, from ``build/top/route/13_fill.odb``::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 230

``record`` passed on all three configurations against ``runs/signoff.csv``,
whose ``mps_top`` rows are release 1.2's top (run 034). Revision 1's figures
lie within 2% of them: setup +0.278 ns, hold +0.083 ns, power 118.07 mW, and
23,333 cells in the reference netlist against 23,052 in the base netlist, so
the file was not recorded again.

Base layers
-----------

``make synth-top`` now stops unless the base netlist equals release 1.2's
digest (``eco/base.sha256``). In a clean clone with one comment line added
to ``rtl/mps_regs.sv`` it stopped and wrote no netlist, and in the checkout
it wrote the netlist with that digest (``037/base_digest.txt``).

Figures
-------

=====================================  =====================  =====================
Figure                                 Revision 1             Revision 2
=====================================  =====================  =====================
Setup, hold (sign-off, part views)     +0.278, +0.083 ns      +0.278, +0.083 ns
Flat setup (slow), hold (fast)         +0.278, +0.066 ns      +0.278, +0.066 ns
Flat spread slow, typical, fast        0.408, 0.273, 0.210    0.408, 0.273, 0.210
Worst clock-pin slew                   93.3 ps                93.3 ps
Power                                  118.07 mW              118.10 mW
IR drop summed, VDD and VSS            0.175%, 0.166%         0.175%, 0.166%
Strict antenna deck, merged GDS        0 items                0 items
=====================================  =====================  =====================

Not run
-------

The bench's random start states on the ported reset tests, and a build
from a clean clone with an empty build folder (the base layers' stages were
up to date from run 034's build, with byte-identical inputs).
