Breezeway-MPS integration notes
===============================

Breezeway-MPS (``mps_top``) is a hard block of 3,279.84 x 2,525.04 um on IHP
SG13G2. It takes the eight event lanes of the TDC front end on its west edge,
streams the histograms to the peak-detection DSP from its east edge, and is
configured over AXI4-Lite on its south edge. Inside, four identical hardened
partitions (``mps_part``) sit in a 2x2 array around a horizontal spine. Ports
and behaviour are given in the interface specification, and the sizes and
budgets are derived in the design plan. Figures name the run that measured
them (``runs/runs.csv``).

Outline and partitions
----------------------

The die is 3,279.84 x 2,525.04 um (8.28 mm2, 1.299:1) with its origin at the
lower-left corner. The core, which holds every cell and every supply strap,
is inset by 19.68 um on the west and east edges and by 22.68 um on the south
and north edges.

Each partition is 1,605.12 x 1,031.94 um with its pins on its own south edge.
The south pair is mirrored, so every partition's pin edge faces the spine.

===========  ==========  ===========  ===============================
Instance     Place       Orientation  Lower-left corner (um)
===========  ==========  ===========  ===============================
``u_part0``  north-west  R0           (19.68, 1,470.42)
``u_part1``  south-west  MX           (19.68, 22.68)
``u_part2``  north-east  R0           (1,655.04, 1,470.42)
``u_part3``  south-east  MX           (1,655.04, 22.68)
===========  ==========  ===========  ===============================

The two columns are 30.24 um apart, a plain channel without cells. The spine
is 415.8 um high (110 rows) and runs the full core width between the
partition rows, from y = 1,054.62 to 1,470.42 um.

Pins
----

Every signal pin sits on the die edge. The west and east pins are spread over
the spine's height, 10 um inside its edges. The south pins climb to the spine
on TopMetal1 over ``u_part1`` and ``u_part3``, so they take only the TopMetal1
columns that are clear of the partitions' straps.

=====  ======  =========  ============  ==========================  ===============================
Edge   Pins    Layer      Size (um)     Span (um, pin centres)      Pitch
=====  ======  =========  ============  ==========================  ===============================
West   187     Metal3     1.0 x 0.2     y 1,065.54 to 1,459.50      2.10 um (2.52 um in 8 places),
                                                                    on the 0.42 um tracks
East   83      Metal3     1.0 x 0.2     y 1,066.80 to 1,458.24      4.62 or 5.04 um
South  134     TopMetal1  1.64 x 3.28   x 1,242.00 to 2,035.44      4.56 or 9.12 um, on the
                                                                    4.56 um TopMetal1 tracks, wider
                                                                    gaps over the partitions' straps
=====  ======  =========  ============  ==========================  ===============================

The order along each edge is:

* West, from north to south: lanes 0, 1, 4 and 5, then ``clk`` (y = 1,264.62
  um), ``rst_n`` and ``lane_frame_end``, then lanes 6, 7, 2 and 3. Each lane
  takes 23 pins in the order ``lane_valid``, ``lane_ready``, its nine
  ``lane_pixel`` bits and its twelve ``lane_time`` bits, lowest bit first.
  The lanes of the north partitions enter at the north end and those of the
  south partitions at the south end.
* East, from south to north: ``m_axis_tdata[0]`` to ``[63]``,
  ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast`` and
  ``m_axis_tuser[0]`` to ``[15]``.
* South, from west to east: the AXI4-Lite ports from ``s_axil_awaddr`` to
  ``s_axil_rready`` (114 pins, in the order of the interface specification's
  table), then ``axil_phase``, ``axil_rst_n``, ``scan_en``, ``test_mode``,
  ``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to ``[7]``.

The top's abstract (``mps_top.lef``) gives every pin's exact shape. Note
that the south pins take about 800 um centred on the channel, not the 400 um
of the first plan. TopMetal1 wires are 1.64 um wide and 1.64 um apart, so
the top keeps every other track of the kit's 2.28 um pitch, and the tracks
over the partitions' straps are lost.

Inside the block, each partition has its 379 signal pins on its own south
edge, on Metal4, 0.2 x 1.0 um, on the 0.48 um site grid. They are grouped by
the spine unit that they face, from west to east in the partition's frame:
lanes, requests, ``clk`` and ``rst_n`` (at x = 571.6 um), slots, bank
credits, drain, configuration and scan. An integrator never connects them,
but they explain where the spine's wiring runs.

Clock
-----

``clk`` is the only clock that enters the block. Its root is the ``clk`` pin
on the west edge. From there, chains of ``sg13g2_buf_8`` run along the spine
to each partition's clock pin and to the root of the spine's register tree.
The clock gate that makes ``axil_clk`` sits beside the port, with a chain of
its own behind it. The chains are lengthened until the spine's registers
arrive one partition latency after the partition pins, so every flop and SRAM
clock pin of both levels sees about the same insertion delay. The top's repair
stage then takes the arrivals again on the extracted wires, for the spine's
registers and for each partition (its pin plus the view's shortest and
longest clock tree paths), and puts a buffer at the head of the chain that
comes earliest while that narrows the spread. In run 025 it put one on the
``u_part3`` chain and one on the ``u_part0`` chain. From release 1.2 on, the
same stage also balances the spine's own subtrees on the extracted wires:
a subtree of up to 64 registers that lies outside a window ending just
after the latest partition register, and reaching 0.35 ns before it, gets
a weaker or stronger drive or a buffer stage of its own (named
``clkbuf_balance_N``). The partition's repair stage does the same round its
median arrival, in a 0.2 ns window.

From release 1.1 on, the register arrays that load in few cycles (skid
entries, slot registers and stream FIFO words in the spine, lane FIFO
entries, queue entries and GROUP registers in each partition) are clocked
through 344 clock gates (``sg13g2_lgcp_1``), 88 in the spine and 64 in each
partition. The figures below for runs 024 and 026 include the gate stage.
Nothing about the gates is seen at the ports.

The front end and the DSP share our clock root, so their own trees should
end at our insertion delay. Measured flat, with both levels' netlists and
parasitics (``make clock-insertion``), over all 12,147 register and SRAM
clock pins, against limits of 5.1 ns and 0.6 ns:

======  =============  ==============  =========  ===
Corner  Earliest (ns)  Insertion (ns)  Skew (ns)  Run
======  =============  ==============  =========  ===
slow    3.159          3.451           0.292      016
fast    1.309          1.458           0.149      016
slow    2.867          3.497           0.630      024
fast    1.193          1.458           0.265      024
slow    3.155          3.739           0.584      026
fast    1.304          1.552           0.248      026
slow    3.054          3.464           0.410      030
typ     1.904          2.179           0.274      030
fast    1.268          1.479           0.210      030
======  =============  ==============  =========  ===

Run 016 is release 1.0, run 026 release 1.1 and run 030 release 1.2. Run
024 was an earlier candidate for release 1.1, whose skew at the slow corner
was over the
0.6 ns target, with slot registers of the spine behind their clock gates
earliest. In release 1.1 the spread is set mostly inside the partition: its
own registers spread over 0.476 ns from its clock pin (1.528 to 2.004 ns at
the slow corner, the view's clock tree paths), the latest being a GROUP
register whose gated branch has a trim buffer after a long wire. That
leaves 0.016 ns of the 0.6 ns target at the slow corner. In release 1.2
the partition's own registers spread over 0.241 ns at the slow corner (the
repair stage's figure), and the flat spread is 0.410 ns, against release
1.2's target of 0.45 ns. The earliest pin is a spine register,
``u_xbar/head_part[9]``, and the latest a GROUP register of ``u_part1``,
0.04 ns after the time that the partition's view gives the top's repair
stage.

The top's repair stage stops after its three rounds with two spine subtrees
still outside its window, each by less than 0.02 ns (run 029). The flat
spread is within release 1.2's 0.45 ns all the same, and the window allows
for the 0.04 ns by which the latest partition register follows its view.

The top's worst setup path in release 1.2 runs from
``u_xbar/candidate_ahead[44]`` to ``u_xbar/head_part[13]`` (+0.278 ns at
the slow corner). Its two registers part at level 2 of the spine's register
tree, so 0.211 ns of the period goes to the clock against it, about half as
real skew and half as derate on the branches below the split. A fanout
buffer that the repair stage put in front of eight of its gates costs it
another 0.27 ns. Run 030 traces the path against release 1.1.

The SDC sets no slew limit on clock paths, so no own check covers clock
slew. Sign-off holds every clock pin to 150 ps at the typical corner.

The typical corner was measured on the release 1.1 layouts after run 026
with the same check, and its figures lie between the other two. The earliest
pin is 1.965 ns, the insertion 2.325 ns and the skew 0.360 ns.

The top's Liberty also carries minimum and maximum clock tree path values,
which a chip tree can be balanced against. ``write_timing_model`` picks the
earliest and latest sinks with the partition's own tree counted, but writes
only the arrival at the chosen sink's pin. A partition pin so loses its
internal tree, and when a spine register sets one bound and a partition the
other, the minimum comes out above the maximum. At the typical corner the
earliest spine register and the earliest partition register are only about
0.02 ns apart, so the choice is a close one. The views script therefore
writes the paths again from the clock latencies with the partition's tree
included and without derates, as the model's other arcs are. On the release 1.1 top this
gives the values below (rising edge). The views in release 1.1 itself still
hold the pin arrivals. Release 1.2's views (run 030) hold the rewritten
paths.

======  ==================  ==================  ==================
Corner  1.1, as written     1.1, rewritten      1.2 (run 030)
======  ==================  ==================  ==================
slow    1.459 to 1.555      2.987 to 3.559      2.916 to 3.304
typ     0.898 to 0.975      1.862 to 2.222      1.819 to 2.078
fast    0.591 to 0.667      1.246 to 1.495      1.215 to 1.421
======  ==================  ==================  ==================

These rest on the partition's Liberty and its clock pin's load, so they are
estimates and run 0.05 to 0.18 ns below the flat figures (release 1.2 flat:
3.054 to 3.464, 1.904 to 2.179 and 1.268 to 1.479 ns).

``axil_clk`` (58.75 MHz) is made inside by a clock gate that passes every
other ``clk`` pulse whole. It rises with a ``clk`` rising edge, falls with the
next falling edge and stays low for the following cycle, so it is high for a
quarter of its 17.02 ns period. In the SDC it is a generated clock with
``-edges {1 2 5}``. Which ``clk`` edges are ``axil_clk`` edges is not known
outside after a reset, so the block gives it on ``axil_phase``.

Port timing
-----------

Port budgets count from the clock edge as it arrives at the block's
registers, at the register nearest the mean arrival, and not from the
``clk`` pin. A driver or receiver whose flops are clocked at our insertion
delay therefore gets the whole budget, and any skew between its flops and
ours comes out of it. Minimum delays are 0 ns, so an input must hold until
that edge, and an output may change from that edge on. The budgets assume a
``sg13g2_buf_4`` driver on each input and 20 fF on each output.

==============================================  ===============  ============  =============
Ports                                           Mode             Input delay   Output delay
==============================================  ===============  ============  =============
``lane_valid``, ``lane_pixel``, ``lane_time``,  func             3.8 ns        3.8 ns
``lane_frame_end``, ``lane_ready``                               on ``clk``    on ``clk``
``m_axis_*``                                    func             3.4 ns        3.4 ns
                                                                 on ``clk``    on ``clk``
``axil_phase``                                  func                           3.4 ns
                                                                               on ``clk``
``s_axil_*``                                    func             8.5 ns on     8.5 ns on
                                                                 ``axil_clk``  ``axil_clk``
every port                                      shift, capture   10 ns on      10 ns on
                                                                 ``scan_clk``  ``scan_clk``
==============================================  ===============  ============  =============

In the functional mode ``scan_en`` and ``test_mode`` are held low, ``scan_in``
has no path and nothing may sample ``scan_out``. The resets are asynchronous
inputs (see Resets).

AXI4-Lite master
~~~~~~~~~~~~~~~~

The master is clocked by ``clk`` and uses ``axil_phase`` as the clock enable
of its AXI4-Lite registers. ``axil_phase`` is high in each ``clk`` cycle that
ends on an ``axil_clk`` rising edge, so a master register that loads only
while ``axil_phase`` is high changes exactly at the block's ``axil_clk``
edges. For example, if ``axil_phase`` is high between ``clk`` edges 10 and
11, then edge 11 is an ``axil_clk`` edge, the master launches or samples
there, and its next chance is edge 13.

A transfer then has two ``clk`` cycles (17.02 ns) from the master's launching
edge to the block's capturing edge, of which 8.5 ns belong to each side. In
chip timing, the paths between the master's registers and the ``s_axil_*``
pins take a two-cycle multicycle path on ``clk`` (``-setup 2`` and
``-hold 1``), or the master's registers are timed on a generated clock that
matches ``axil_clk``. After every reset the master finds the edges again
from ``axil_phase``, which is defined from the third ``clk`` edge after both
resets are asserted.

Resets
------

Both resets are active low. They are asserted asynchronously and released
through a two-stage synchronizer on their own clock, so the chip may release
them at any time. Assertion from the pin to the synchronizers is bounded at
4.0 ns, and release has no timing requirement against any clock. The
interface specification (section Resets) is the authority for the effects
below.

================  ====================  =====================================  ====================================
Reset             Minimum length        Alone                                  First access after it
================  ====================  =====================================  ====================================
``rst_n``         4 ``clk`` cycles      Clears the event path, the drain, the  Taken once the core side opens after
                                        frame sequencer, CTRL, STATUS,         the clearing (STATUS.CLEARING), at
                                        DRAIN_DELAY, FRAME and every GROUP     the edge that the interface
                                        register. Maps are kept. An access in  specification's Resets table gives
                                        flight ends as the interface           for AWREADY and ARREADY. Until then
                                        specification gives.                   both stay low.
``axil_rst_n``    4 ``axil_clk``        Ends the AXI4-Lite transfers in        The master may offer an access from
                  cycles (8 ``clk``)    flight. No configuration, count or     the first ``axil_clk`` edge.
                                        drain changes.                         AWREADY and ARREADY rise once the
                                                                               core side is idle.
both              as above              Both effects. ``axil_clk`` stops 2     As for ``rst_n``.
                                        ``clk`` cycles after both are
                                        asserted and runs again 3 to 5
                                        cycles after the first release.
================  ====================  =====================================  ====================================

The master must wait for AWREADY and ARREADY rather than count cycles after
either reset. ``axil_clk`` keeps running through a reset of either domain
alone.

Scan
----

The block has eight scan chains, all on rising edges of ``clk``. Chain ``c``
runs from ``scan_in[c]`` through chain ``c mod 2`` of partition ``c / 2``,
then through a share of the spine's flops, to ``scan_out[c]``. Each chain
holds 1,106 partition flops and 408 or 409 spine flops, 1,514 to 1,515
flops in all.

=============  ===================================================================
Port           Use in test
=============  ===================================================================
``clk``        Scan clock, 25 MHz (40 ns), the only clock in shift and capture.
``test_mode``  High in shift and capture. Opens the ``axil_clk`` gate and
               every data clock gate, and bypasses both reset
               synchronizers.
``scan_en``    High to shift, low for one clock to capture.
``scan_in``    Chain inputs, 8 bits.
``scan_out``   Chain outputs, 8 bits.
=============  ===================================================================

``scan_en`` and ``test_mode`` are not registered at either level, so every
flop of both levels switches between shift and capture at the same edge.
With ``test_mode`` high the resets come straight from their pins, so the
tester holds both high while it shifts.

``make scan-sim`` simulates the final netlists of both levels in Icarus
Verilog with the kit's cell and SRAM models. It traces every chain and
flushes twice its length of random bits through it. It then compares, bit
for bit, a capture made by dropping ``scan_en`` at the pin with one made by
forcing every flop's own scan enable low, and does the same for 32 short
capture-then-shift bursts. All eight chains passed on the final netlists
(run 016). It does not cover a reset pulse in test mode, more than one full
pattern, or timing. No test patterns are handed over.

Power
-----

The block's supply pins are 33 VDD and 33 VSS straps on TopMetal2, 4.0 um
wide, running east to west over the full core width (x = 19.68 to 3,260.16
um). Each VSS strap lies 4 um below its VDD strap, and the pairs repeat every
75.6 um from y = 40.68 um (the bottom of the lowest VSS strap) to 2,471.88 um
(the top of the highest VDD strap). Below them, the spine has Metal1 rails
and vertical Metal4 straps (1.6 um, 50.4 um pitch), and each partition carries
its supply on vertical TopMetal1 straps (2.2 um, 75.6 um pitch). The TopMetal2
straps are joined by vias to both wherever they cross.

TopMetal2 is the kit's top metal, and the abstract blocks it between the
lowest and highest strap over the whole core width. The chip's grid therefore
joins each strap at its west or east end, in the 19.68 um margin between the
core and the die edge. On the lower layers the abstract blocks what the block
has wired and leaves some gaps. Routing over the block has not been tried, so
chip wires should go around it.

The static IR drop is budgeted per level and the two add: 2.0% inside a
partition and 1.0% at the top, 3% per rail in all. These figures take the
block's own supply pins as ideal, so the chip's grid up to the TopMetal2
straps needs a budget of its own.

===========  ======  =========================================================  ===
Level        Budget  Measured                                                   Run
===========  ======  =========================================================  ===
Partition    2.0%    VDD 0.093%, VSS 0.079%, static, at the workload's power    030
                     at the typical corner, fed at its TopMetal1 pins
Top          1.0%    VDD 0.082%, VSS 0.087%, with its TopMetal2 straps as       030
                     ideal supplies; the partitions' power comes from their
                     Liberty, so this is an estimate
Both         3%      VDD 0.175%, VSS 0.166%, summed by ``make ir-sum``          030
                     from both levels' sign-off reports
===========  ======  =========================================================  ===

Views
-----

``make views`` writes the hand-off views of both levels from the final
databases into ``build/views/mps_part`` and ``build/views/mps_top``, and
those of the changed top of design revision 2 into
``build/views/mps_top_eco``, with the same files and names. Every
view is written again only when the digest of its inputs changes.
``make views-check`` then reads each view back with the tool that takes it:
the netlist, SPEF and SDC by OpenSTA in every mode and corner, where the
slack must come within 10 ps of sign-off's on the same database, the
abstracts and Liberty by OpenROAD as they link, and the GDS by KLayout.
``make cell-usage`` writes ``build/views/cell_usage.txt``, with every cell
type of each level and of the whole block, and the share of the clock tree,
hold buffers, repair buffers, port buffers, antenna diodes and fill.

========================  ==========================  ============================================
View                      Files                       Made by, and what it rests on
========================  ==========================  ============================================
GDS                       ``LEVEL.gds``               Merged by KLayout from the routed DEF, the
                                                      kit's cell and SRAM layouts and, at the top,
                                                      the partition's GDS.
Abstract                  ``LEVEL.lef``               Partition: Metal1 to Metal5 blocked over the
                                                      whole area, TopMetal1 only under its straps,
                                                      so that the top can route between them. Each
                                                      pin states the gate and diffusion area that
                                                      its net reaches inside and, for an input,
                                                      the largest antenna ratio that the
                                                      partition's own wires give those gates
                                                      (``ANTENNAMAXAREACAR``). Top:
                                                      ``write_abstract_lef`` on the final
                                                      database, pins as placed, obstructions
                                                      merged and widened per layer.
Liberty                   ``LEVEL_slow.lib``,         ``write_timing_model`` on extracted
                          ``_typ``, ``_fast``         parasitics, one session per corner, from an
                                                      SDC without ``set_driving_cell``. The top's
                                                      rests on the partition's Liberty, so its
                                                      figures are estimates.
Netlist                   ``LEVEL.v``,                ``write_verilog`` of the final database,
                          ``LEVEL.pg.v``              without and with supply pins, fill cells
                                                      left out. The top's instantiates
                                                      ``mps_part`` from the partition's netlist.
SPEF                      ``LEVEL_slow.spef``,        One extraction with the kit's nominal rules.
                          ``_typ``, ``_fast``         The slow and fast files scale its
                                                      capacitance by 1.12 and 0.88, so they are
                                                      estimates of the RC corners.
Constraints               ``LEVEL_func.sdc``,         The sign-off SDC of each mode, with the
                          ``_shift``, ``_capture``    files that it sources.
Resolved constraints      ``LEVEL_MODE_CORNER.sdc``   Each mode's SDC as OpenSTA holds it at one
                                                      corner (``write_sdc``), with the budgets'
                                                      reference registers resolved. These need
                                                      no other file, and ``make views-check``
                                                      times with them.
Cell list                 ``LEVEL.cells``             Every master in the final database, fill
                                                      included, for the cell-usage report.
Source                    ``LEVEL.source``            The digest of the final database, which
                                                      ``make views-check`` holds against the
                                                      database and against sign-off's report.
========================  ==========================  ============================================

Points to note when these views are used:

* The top's Liberty gives the AXI4-Lite arcs against ``clk``, because
  ``write_timing_model`` makes arcs only against clocks on ports and
  ``axil_clk`` starts inside at the clock gate
  (``constraints/mps_top_views.sdc`` leaves it out). Time those ports with
  the multicycle path described under Port timing.
* The top's Liberty, like the top's sign-off slack, sees the partitions only
  through their own Liberty, so flat timing can differ from it. For example
  func setup at the slow corner is +0.050 ns both through the views and
  flat (run 016).
* ``write_timing_model`` lists VDD and VSS as plain input pins, so
  ``make views`` rewrites them in every Liberty file of both levels as
  ``pg_pin`` groups, with a voltage map at the corner's nominal supply.
* The readable SDC files source ``/opt/signoff/sdc.tcl``, the sign-off
  command's helper, for ``at_mean_arrival``, which picks the register whose
  clock arrives nearest the mean as the port budgets' reference. That file
  is not part of this repository, so a chip flow takes the resolved files,
  which name that register for each corner (the slow and fast corners can
  pick different ones).
* The router and sign-off read a partition pin's gate and diffusion areas
  from its abstract, but not the partition's own wires behind an input. The
  top's global-route stage adds diodes of its own for those.
* The fast corner takes the kit's SRAM view at -55 C, since the kit has none
  at -40 C.
* The SRAM is a black box to LVS, and its timing and power are those of the
  kit's Liberty.

Spare cells
-----------

Both levels carry clusters of spare cells for a change in metal and vias
only (design plan, Spare cells). A cluster holds two scan flops with reset,
inverters and buffers at drives 2 and 4, a 2-input NAND, NOR, AND, OR and
XOR, a 2-input mux, an AOI21 and an OAI21, and the tie cells that hold
their inputs: one ``sg13g2_tiehi`` and four ``sg13g2_tielo``. Outputs are
open. Every spare is placed FIRM and the gates and ties are ``dont_touch``.
A spare flop sits in reset with its clock pin tied, so it is on no clock
tree and no scan chain. A change that uses one connects its ``CLK`` to a
leaf net of the tree that has room under the fanout limit and its
``RESET_B`` to a net of its domain's reset, as design revision 2 does
below. Its scan pins stay tied, so it stays off the chains.
Every copy of the partition holds the partition's clusters, at the same
place in the partition's own frame. ``doc/spare_cells.csv`` gives every
spare cell with its place and tie nets.

The clusters sit on a grid of about 200 um, one in each tile that holds
logic, so a logic cell is within about 100 um of its cluster's target in x
and in y. In dense areas a cluster's cells land up to about 20 um from that
target (design plan, Spare cells). In release 1.2 every placed logic cell
has a spare within 117.2 um in x or y in the partition and 110.9 um at the
top (153.3 and 142.4 um in a straight line), somewhat over the 100 um asked
for. A finer grid was not tried.

.. include:: spare_clusters.rst

Base layers and revisions
-------------------------

Both design revisions of the top are made from one set of base layers, the
cells, their places, the fill, the pins and the power grid of release 1.2's
routed top, by changing the signal layers only. The partitions are the same
in both. The base layers were laid out from RTL that cleared the AWREADY and
ARREADY flops with ``ready_reset_n``, the AND of the core and AXI4-Lite
resets, and ``eco/base.patch`` holds that difference from ``rtl/``. ``make``
synthesizes ``rtl/`` with the patch inside a copy (``build/top/base``), which
gives release 1.2's netlist byte for byte, so every layout stage of the top
keeps its digest. ``eco/base.sha256`` holds that netlist's digest, and
``make synth-top`` stops without a netlist when the copy gives another one,
so that an edit to ``rtl/`` cannot lay out a new top that still passes as a
metal-only change. Such an edit must be undone in the patch.

=============================  ==================================================
File or target                 Content
=============================  ==================================================
``eco/base.patch``             The base layers' RTL, applied by ``make
                               base-src`` to a copy of ``rtl/``. ``make
                               synth-top`` synthesizes the copy as the top's
                               layout netlist.
``eco/revision1.tcl``          Revision 1: one pin moved, so that the reset of
                               the two flops becomes ``axil_reset_n`` as in
                               ``rtl/``. ``make route-top`` runs it on the
                               routed base (``top-change``, ``top-antenna``)
                               ahead of the GDS stage, into ``build/top/final``.
``make synth-reference``       ``rtl/`` synthesized as revision 1's reference
                               netlist for equivalence. It is never placed.
``eco/revision2.patch``        Revision 2's RTL, model and bench edits. ``make
                               eco-src`` applies them to a copy in
                               ``build/eco/src``, and ``make synth-eco``
                               synthesizes the copy as its reference netlist.
``eco/revision2.tcl``          Revision 2's change as three tables: each spare
                               and the function it takes, each spare pin joined
                               to a net, and each existing pin moved to another
                               net, revision 1's pin among them, with the
                               revision 2 logic beside each group.
``make route-eco``             The change stage on the routed base
                               (``flow/eco/1_change.tcl``), metal-only antenna
                               repair (``flow/eco/2_antenna.tcl``), then the
                               top's GDS stage into ``build/eco/final``.
``signoff/mps_top.toml``,      Sign-off of each changed top: the same limits, a
``signoff/mps_top_eco.toml``   ``[frozen]`` table that starts from the routed
                               base (``build/top/route/13_fill.odb``), and the
                               change's own goals.
=============================  ==================================================

Design revision 2
-----------------

Design revision 2 of the top reads ``0x4d50_5302`` from ID, and DRAIN_DELAY
gains ``PAIR_LAST`` (bit 16), which frames a drain as 32 packets of 64 beats
(interface specification, Design revisions).

The change stage lists every pin that it cuts and joins, and stops before
any edit on a cell, pin or net that it does not find, on a clock tap that is
not a leaf of the register tree, and on a tap net that already has 8 loads.

Logic
~~~~~

The new logic was mapped by hand onto nets of the final netlist, whose
functions were found by simulating the netlist's cones with random values,
invalid states of the one-hot access FSM included, and comparing each net
with the RTL's terms:

=====================  =====================================================
Spares                 Revision 2 logic
=====================  =====================================================
c07 flop0, mux2        ``pair_last``, loaded with ``write_data[16]`` where
                       DRAIN_DELAY is written (``u_regs/_0517_`` low).
c07 nor2, nand2, or2;  Bit 16 of the answer word on a local read of
c09 and2               DRAIN_DELAY, added into ``u_regs/_1308_.A2``.
c08 and2, inv2, or2    Bits 0 and 1 of the answer word on an ID read,
                       into ``u_regs/_0978_.A`` and ``u_regs/_0955_.A``.
c08 flop0, mux2, buf4  ``pair_drain``, the drain's copy of ``pair_last``,
                       loaded at drain start (``u_drain/net6570`` low). The
                       buffer drives its inverse to the stream end.
c28 flop0, mux2,       ``pair_beat``, loaded with the stream register
nor2, and2             (``u_drain/_0196_``) for a loaded beat whose index
                       modulo 64 is 63 in a pair drain.
c31 or2                ``m_axis_tlast`` = ``last_beat`` | ``pair_beat``,
                       into the input of the port buffer ``output4472``.
=====================  =====================================================

Revision 1's register ``u_drain/m_axis_tlast`` keeps its logic and becomes
``last_beat``, which ends the drain. Its repeated copy ``net5589`` now
reaches the port buffer through the OR gate, so ``m_axis_tlast`` comes from
two registers through one gate and keeps its port buffer. The new
registers' output nets take the RTL's register names (``u_regs/pair_last``,
``u_drain/pair_drain``, ``u_drain/pair_beat``), so that sign-off pairs them
with the RTL. The spare list above marks the 17 spares taken and counts
those left in each cluster.

Taps
~~~~

Every leaf of the register tree near clusters c07 and c08 already had 8
sinks, so each new flop takes the nearest ungated leaf with room. The
reset taps are nets of the core reset's tree.

==================  ===================  =============================  =================
Register            Spare                Clock leaf (sinks before)      Reset net (loads)
==================  ===================  =============================  =================
``pair_last``       ``spare_c07_flop0``  ``clknet_leaf_125_clk_regs``   ``net2992`` (4)
                                         (6), 180 um away
``pair_drain``      ``spare_c08_flop0``  ``clknet_leaf_112_clk_regs``   ``net2999`` (4)
                                         (6), 130 um away
``pair_beat``       ``spare_c28_flop0``  ``clknet_leaf_74_clk_regs``    ``u_drain/net3039``
                                         (7), 44 um away                (4)
==================  ===================  =============================  =================

The three flops' scan pins stay tied low, so they are on no chain, and the
scan simulation counts them among the spare flops on no chain.

Routing
~~~~~~~

Only the nets whose pins changed lose their wires and are routed again,
from global route with the top's layers and adjustments. The clock nets'
non-default rule (double spacing) is lifted while the detailed router runs
and set again after, because the router reads about 800 spacing markers on
the tapers of those nets' routed wires and would otherwise reroute some 280
nets all over the top. Without the rule it finds none, and it moves only a
few neighbours of the new wires. The three clock leaves that gain a flop are
routed with the default spacing. Antenna ratios that the new wires break are
repaired by routing those nets again with jumpers to a higher layer, since
no diode can be added. In releases 1.3 and 1.4 no net needed that.

Sign-off's ``frozen`` check on the changed top of release 1.4 (run 034)
finds no cell added, removed, moved or resized, and counts 288 nets
rerouted: the 36 whose pins changed, the 19 new ones, 5 neighbours that the
router moved and 228 clock nets whose shapes are the same but whose DEF
taper marks changed. Release 1.3 had 284, with 34 and 3 in place of 36
and 5. Revision 1's change in release 1.5 counts 230, the 2 nets whose pins
changed and 228 clock nets (run 037).

Figures of the changed top
~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from runs 032, 034 and 037. Every figure of release 1.2 holds.
Release 1.5's revision 2 is release 1.4's changed top, byte for byte, and
revision 1 is release 1.2's top with one moved pin (run 037).

===============================  ====================  ====================  ====================  ====================
Figure                           1.2 (run 029)         1.3 (run 032)         1.4 (run 034)         1.5, revision 1
                                                                                                   (run 037)
===============================  ====================  ====================  ====================  ====================
Setup, top with partition views  +0.278 ns             +0.278 ns             +0.278 ns             +0.278 ns
Hold, top with partition views   +0.083 ns             +0.083 ns             +0.083 ns             +0.083 ns
Flat setup (slow) and hold       +0.278 and +0.066 ns  +0.278 and +0.066 ns  +0.278 and +0.066 ns  +0.278 and +0.066 ns
(fast)
Flat spread, slow, typical,      0.410, 0.274,         0.408, 0.273,         0.408, 0.273,         0.408, 0.273,
fast                             0.210 ns              0.210 ns              0.210 ns              0.210 ns
Worst clock-pin slew             93.3 ps               93.3 ps               93.3 ps               93.3 ps
Power on the workload            118.07 mW             118.10 mW             118.10 mW             118.07 mW
IR drop summed, VDD and VSS      0.175% and 0.166%     0.175% and 0.166%     0.175% and 0.166%     0.175% and 0.166%
Rate and latency                 3746, 13              3746, 13 (PAIR_LAST   3746, 13 (PAIR_LAST   3746, 13
                                                       clear and set)        clear and set)
Strict antenna deck, merged top  no item               no item               no item               no item
Nets rerouted (sign-off's        not a change          284                   288                   230
count)
===============================  ====================  ====================  ====================  ====================

The flat spread narrowed by 2 ps because the earliest register of the
spine, ``u_xbar/head_part[9]``, now reads 3.056 ns, 2 ps later than in
release 1.2. Its leaf is not one that the change touched. The three
leaves that gained a flop share trunk buffers with much of the register
tree, and their small added load is the likely cause. This was not traced
further.

Verification
------------

``make ci`` is the test command, and ``.ci/run`` runs it. In order, it runs:

* ``signoff run --only lock,design,bench,coverage,mutants`` at both levels;
* the self-tests of every own check (cells, floorplan, crossing resets, flat
  timing, clock insertion, hold-buffer area, channels, summed IR drop, cell
  usage, sustained rate), each on a bad input that it must reject;
* synthesis of both levels, the approved-cell check and the crossing-reset
  check;
* the partition flow through detailed placement, which stops on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply, and the floorplan and scan check on its
  result;
* ``signoff run --early`` on the partition's placed database and on the
  top's synthesized netlist.

``make signoff`` builds both levels to GDS, each stage only when the digest
of its inputs has changed. It runs ``signoff run`` at each level with every
check, and the own checks on the final layouts beside it: the floorplan
and scan check on the placed top and on the changed top, cells, flat
timing in every mode, flat clock insertion and skew at the slow, typical
and fast corners, hold-buffer area, plain channels, the scan shift
simulation, the four-state reset simulation, the hand-off views, the
cell-usage report and the measured rate. The IR drop summed over the levels
and the views' read-back come last, since they need the sign-off reports.
``SIGNOFF_RELEASE=1`` applies the release bars at both levels. On built
layouts it takes about an hour, so CI leaves it out.

The bench does not check everything exactly:

* A lane alone at full rate takes 5 events in 6 cycles (``lane_ready`` low
  one cycle in six), because of the request credits (interface
  specification, Event timing). The requirement is on the aggregate rate,
  which is met.
* The rise of ``lane_ready`` outside the full-rate pattern has no exact
  check, although the interface specification (Event timing) gives the edge
  at which a request credit serves again after a waiting grant. Nor do the
  partition's ports driven alone.
* A drain start that waits for the block to empty is checked against its
  lower bound only.
* Merge and map-hold timing is checked on single events without other
  traffic, and the STATUS clear under ``axil_rst_n`` alone.

Four mutants survive that no port of ``mps_top`` can show. The bench catches
a fifth, a GROUP register's clock gate with its ``CLK`` pin inverted, since
every GROUP word now meets an event binned at A0 + 5 (binning run).

* ``u_xbar.same_before`` with ``bits[2] & bits[3]`` stuck at 0 counts one
  request of the candidate's bank ahead of it where there are exactly two.
  The later of those two sees one ahead and passes the same credit test, so
  the candidate is eligible only when both are, and it is then third in its
  pool and wins nothing. No grant changes.
* A bank queue entry's clock gate with ``CLK`` inverted loads the same value
  half a cycle early. The entry written at an edge is the queue's head in
  the cycle before only when the queue is empty, and then nothing issues, or
  full, which never happens with a write due, because the spine has
  ``QUEUE_DEPTH`` credits a bank and a freed credit counts again only two
  edges after its issue. The head's address and increments go into a
  pipeline stage that is not valid, and its sum is never written or
  forwarded.
* ``s2_drain`` of one bank never reset still takes ``s1_drain`` at every
  edge, and the reset clears ``s1_drain``, so it differs only until the
  first ``clk`` edge after ``rst_n`` falls. Its readers ignore it then: the
  sequencer's read-data flag is cleared by the same reset, and the idle term
  is gated by ``s2_valid``. The core_reset run resets the block while
  partition 3 is read with every beat taken, so the flop is high at the
  fall, and checks the frame that follows.
* In the partition, ``'!s2_drain'`` stuck at 1 in ``mps_bank``'s ``busy``
  pulls ``drain_idle`` low for the partition's own drain reads, which the
  partition interface does not allow. At the top the sequencer counts idle
  samples only from a marker on. Partition 3's last read leaves the bank
  pipeline two edges before its beat is taken at T at the earliest, so the
  last sample it spoils is the one at T, where a held marker restarts the
  count anyway. Only a bench on the partition's own ports would show it.

Releases and builds
-------------------

=======  ===========  ========  ==================================================
Release  Commit       Runs      Change
=======  ===========  ========  ==================================================
1.0      ``4108209``  018, 020  First release.
1.1      ``5f92c4e``  025, 026  Clock gates on the register groups that hold their
                                value in most cycles (design plan, Clock gating):
                                117.63 mW against 154.45 mW.
1.2      ``fd4700a``  029, 030  Ready for a metal-only change, with the RTL of
                                release 1.1 (``62ecd99``), the same outlines and
                                the same targets: spare clusters at both levels
                                (see Spare cells), wider repair margins, and each
                                level's clock balanced again on the extracted
                                wires (see Clock).
1.3      ``8b97e10``  032, 033  Design revision 2 made on release 1.2's routed
                                top with 17 spare cells and metal only (see
                                Design revision 2). The partitions are release
                                1.2's.
1.4      ``dd47671``  034, 035  Release 1.3 with AWREADY and ARREADY cleared by
                                the AXI4-Lite reset alone, one more pin moved
                                with metal only (see Design revision 2).
1.5      ``639854c``  036, 037  Revision 1's RTL mended as revision 2's, and
                                both revisions made from release 1.2's base
                                layers with metal only (see Base layers and
                                revisions). Revision 2's layout is release
                                1.4's, byte for byte.
=======  ===========  ========  ==================================================

In release 1.2 repair aims at 0.2 ns of setup and 0.03 ns of hold on routed
wires, and hold at sign-off came to +0.045 ns in the partition and
+0.083 ns at the top, with +0.066 ns flat.

Each release builds only from its own commit, since main's layout stages
have changed since. After release 1.2 two stage scripts changed in their
comments only. That still changes the stages' digests, so a build of main
runs every stage again, where a build of ``fd4700a`` gives release 1.2's
layout. Any change to a file in ``flow/common`` rebuilds both levels from
their floorplans, because every stage's digest holds all of them.

Release 1.2's build (run 029) ran in one go. Release 1.1's did not: the
clean clone of ``af55b44`` took two later commits that changed only the
top's repair stage, one of them after that stage stopped on EST-0104, and
only that stage and those after it ran again (run 025).

The cell counts are above the design plan's estimates of 13,000 a partition
and 15,000 at the top. Release 1.2 has 22,631 cells (329,600 um2) in a
partition and 32,956 (505,013 um2) at the top, where the crossbar takes
most of the logic, and the block holds 123,480 cells and 1,823,414 um2 with
its 16 SRAMs (run 030). ``QUEUE_DEPTH`` stays at 16, since 12 loses 3.2% of
the rate and 14 saves no storage (run 001).

Sign-off status
---------------

Release 1.2 is commit ``fd4700a``. Both levels were built from a clean
clone of ``19da027`` with an empty build folder in one run (run 029), and
sign-off's figures were recorded from that
build. ``SIGNOFF_RELEASE=1 make signoff`` at ``fd4700a`` (run 030), with no
layout stage run again, gave ``SIGNOFF PASS`` with the release bars at both
levels, 30 checks at the partition and 31 at the top, DRC and LVS of the
merged top included, with the partition a black box that passed in its own
run. Every own check passed with it: flat timing, flat insertion and skew
at three corners, hold-buffer area, channels, the summed IR drop, cells,
the scan shift and reset simulations, these views and their read-back, the
cell-usage report and the measured rate. The strict copy of the kit's
antenna deck (``scripts/antenna_strict.sh``), which sign-off does not run,
finds no item on the partition's GDS or on the merged top GDS of that
build. Release 1.1 is commit ``5f92c4e`` (run 026) and release 1.0 commit
``4108209`` (run 020). The partition abstracts of release 1.1 and later
carry antenna values on every pin.

Sign-off's setup report lists the path groups one after another, with the
asynchronous group first. Its first path, the core reset's recovery path
to ``u_xbar/slot_select[11]`` (+3.219 ns), is therefore not the worst one.
The worst is in group ``clk`` (see Clock).

Release 1.3 is commit ``8b97e10``. It was built from a clean clone of
``1517129`` with an empty build folder in one run of ``SIGNOFF_RECORD=1 make
signoff`` (run 032), which recorded sign-off's figures of all three
configurations. ``SIGNOFF_RELEASE=1 make signoff`` at ``8b97e10`` on that
build (run 033), with no layout stage run again, gave ``SIGNOFF PASS`` with
the release bars for ``mps_part`` (30 checks), ``mps_top`` (31) and
``mps_top_eco`` (32, ``frozen`` among them), and all 31 own steps passed,
the strict antenna deck on the changed merged GDS among them.

Release 1.4 is commit ``dd47671``.
Run 034 built both levels again on a new machine with an empty build
folder, from stage inputs equal to release 1.3's, and both came out with
run 032's figures. ``SIGNOFF_RECORD=1 make signoff`` at ``71a8423`` then
made the change with the moved reset pin and recorded sign-off's figures.
``SIGNOFF_RELEASE=1 make signoff`` at ``dd47671`` on that build (run 035),
with no layout stage run again, gave ``SIGNOFF PASS`` with the release bars
for ``mps_part`` (30 checks), ``mps_top`` (31) and ``mps_top_eco`` (32),
and all 33 own steps passed, the top's floorplan check on the placed top
and on the changed top among them.

Release 1.5 is commit ``639854c`` and the signed-off state of the block. Run
036 mended ``rtl/``, tried a new layout of the top, which missed setup, and
made revision 1 from the base layers with one moved pin instead. Its build ran
no layout stage of the base again, and revision 2's change gave release 1.4's
database byte for byte. ``SIGNOFF_RELEASE=1 make signoff`` at ``639854c`` (run
037) gave ``SIGNOFF PASS`` with the release bars for ``mps_part`` (30 checks),
``mps_top`` (32, ``frozen`` among them) and ``mps_top_eco`` (32), and all 36
own steps passed, the floorplan check and the strict antenna deck on both
changed tops among them. The README lists the open items, each with the
section here or the run that holds its detail.

Repository
----------

=================  ======================================================
Folder             Content
=================  ======================================================
``rtl/``           SystemVerilog, one module per file
``tb/``            Top-level testbench
``model/``         Reference model used by the testbench's scoreboard
``constraints/``   SDC by level and mode (func, shift, capture)
``flow/``          Platform setup, ORFS synthesis settings, our Tcl stages
``scripts/``       Own checks, bench runner, CI and sign-off drivers
``signoff/``       Sign-off configurations and the specification's limits
``doc/``           Specification, interface specification, design review
``runs/``          Run table and records of the runs that decided something
``eco/``           The base layers' RTL as a patch and its netlist's
                   digest, and each revision's metal-only change (with
                   revision 2's patch of the sources)
=================  ======================================================

The make targets are ``platform``, ``synth-part``, ``synth-top``,
``check-cells``, ``check-cells-final``, ``check-crossing-resets``,
``place-part``, ``route-part``, ``views-part``, ``place-top``,
``route-top``, ``image-final-top``, ``check-floorplan``, ``flat-timing``,
``clock-insertion``, ``hold-area``, ``channels``, ``ir-sum``, ``scan-sim``,
``reset-sim``, ``views``, ``views-check``, ``cell-usage``, ``rate``, ``ci``
and ``signoff``. ``synth-top`` builds ``base-src`` first,
``synth-reference`` gives revision 1's reference netlist, and ``route-top``
runs revision 1's change (``top-change``, ``top-antenna``) ahead of the GDS
stage. ``check-floorplan-final`` and ``antenna-strict-top`` check revision
1's changed top. Design revision 2 adds ``eco-src``, ``synth-eco``,
``route-eco`` (``eco-change``, ``eco-antenna``, ``eco-gds``),
``spare-list``, ``antenna-strict-eco`` and a ``-eco`` variant of each own
check on the final layout (for example ``flat-timing-eco`` and
``check-floorplan-eco``). ``check-floorplan-top-selftest`` runs the top's
floorplan check on the placed top with one pin moved.
``scripts/antenna_strict.sh`` runs a stricter copy of the kit's antenna
deck on a merged GDS.
