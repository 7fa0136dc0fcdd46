Run 029: release 1.2 build
==========================

This build is release 1.2's layout. It is a clean clone of ``19da027`` with
an empty build folder, built in one run with no commit taken in between:
``make platform``, then ``make synth-top`` beside ``make route-part
views-part``, then ``make route-top``. The partition was done 2,097 s after
the start and the top 5,372 s after it. Sign-off's figures were then
recorded from this build at both levels (``signoff run ... --record``).

What changed since run 028
--------------------------

``19da027`` balances the spine's own clock subtrees in the top's repair
stage, as the partition's repair stage balances its own. The subtree
procedures moved from the partition's stage to ``flow/common/balance.tcl``,
which both stages read. On the extracted wires of each round, a spine
subtree of up to 64 registers that lies wholly outside a window gets a
weaker or stronger drive, or a buffer stage of its own. The window ends
0.02 ns after the latest partition register by its view and reaches
0.35 ns before it. The chains' balance runs first, while every wire is
still extracted.

A trial of that stage on run 028's routed top took the flat slow spread
from 0.485 to 0.406 ns. In that trial the spine's balance ran ahead of the
chains'. Just after its edits the spine's earliest register read 2.955 ns,
against 2.994 ns before them, because the edited nets lose their wires and
the placement estimate reads them light. Once routed, the same register
read 3.034 ns. So the chains now go first.

Partition
---------

The partition's repair stage ran exactly as in run 028
(``029/part_repair.txt``). The leaf of GROUP register 4 was split, and the
spread went from 0.288 ns to 0.348, 0.272 and 0.241 ns. Sign-off passed
with the figures recorded (``029/signoff_part.txt``)::

    SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It gave setup +0.440 ns, hold +0.045 ns, 23.73 mW, and a worst clock-pin
slew of 123.49 ps at the typical corner. The first sign-off run on this
build left the lock check not applicable, because the clone had no
specification folder beside it. It was run again with one; nothing else
changed.

Top
---

The repair stage's chain balance found no step that narrows the spread.
The spine's balance made 6, 11 and 5 edits in its three rounds
(``029/top_balance.txt``). Four stream FIFO words of ``u_drain``, the slot
14 branch of ``u_xbar`` and one delay-buffer branch got a stage of their
own (an ``sg13g2_buf_1``) in the first round. Three more FIFO words got a
stage, and 13 leaves of word 2 went from ``sg13g2_buf_8`` to
``sg13g2_buf_4``, in the next two rounds: 9 stages and 13 weaker leaves in
all. On the extracted wires of the last round
(``029/top_repair.txt``)::

    clock window on the extracted wires, slow, late rise, spread 0.388 ns (goal 0.40 ns):
      root     3.054 to 3.442 ns
      divided  3.274 to 3.317 ns
      u_part0  3.102 to 3.332 ns
      u_part1  3.194 to 3.423 ns
      u_part2  3.055 to 3.285 ns
      u_part3  3.153 to 3.382 ns
    spine registers 3159, 3.054 to 3.442 ns, window 3.073 to 3.443 ns, 2 subtree edits to make

The spine's own spread went from 0.455 to 0.388 ns. Two leaves were still
outside the window by less than 0.02 ns when the rounds ran out. The
stage's own figures were setup +0.251 ns and hold +0.083 ns. Sign-off
passed with the figures recorded (``029/signoff_top.txt``)::

    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It gave setup +0.278 ns, hold +0.083 ns and 118.07 mW.

The flat check (``make clock-insertion``, ``029/clock_insertion.txt``) read
0.410 ns at the slow corner::

    clock insertion (func slow): 12147 pins (32 SRAM clock pins), earliest 3.054 ns at u_xbar/head_part[9]$_DFF_PN0_/CLK, latest 3.464 ns at u_part1/u_group_cfg/g_group[7].value[20]$_DFF_PN1_/CLK

Antennas and spares
-------------------

The strict copy of the kit's antenna deck (``scripts/antenna_strict.sh``)
found no item on the partition's GDS or on the merged top GDS
(``029/antenna_strict.txt``). The ``antenna_strict`` row left
``signoff/pending`` with the figures' commit.

The spare placement logged 26 clusters and 494 cells in the partition, and
117.2 um of reach in x or y. At the top it logged 32 clusters, 608 cells
and 110.9 um (FLW-0304 and FLW-0305 in each level's detailed-placement
log). ``doc/spare_clusters.rst`` and ``doc/spare_cells.csv`` were written
again from this build's databases. The partition's clusters are unchanged
from run 027. At the top, one cell of cluster 6 moved, since the partition's
views changed with the leaf split.

The routed partition and top, with every spare cell in red
(``flow/common/image.py``, from each level's ``13_fill.def``):

.. image:: 029/mps_part_spares.png
   :width: 600

.. image:: 029/mps_top_spares.png
   :width: 600

Release 1.2 was then signed off on this build in run 030.
