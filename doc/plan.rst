Breezeway-MPS design plan
=========================

Breezeway-MPS is the macro-pixel histogram engine of the 64x64 flash-lidar
receiver. It takes SPAD events from the eight valid/ready lanes of the TDC
front end, looks each pixel up in its lane's group map, and adds a weight of 1
to 3 into one of 128 bins of up to two of the 64 macro-pixel histograms. At
frame end it streams every histogram to the peak-detection DSP over
AXI4-Stream and clears it. The block is built in two levels on IHP SG13G2 at
117.5 MHz. Four identical hardened partitions (``mps_part``) each hold two
lanes and the 16 macro-pixels they own, and the top level (``mps_top``) holds a
spine with the lane ingress, the request crossbar, the drain and the register
access. The target is 3.5 events a cycle sustained. Ports, registers and the
behaviour seen at them are given in the interface specification, and this
document gives the structure, budgets and floorplan behind them.

Units
-----

Partition ``p`` (instance ``u_part<p>``) takes lanes ``2p`` and ``2p+1`` and
owns macro-pixels ``16p`` to ``16p+15``. A macro-pixel ``m`` lives in
partition ``m[5:4]`` and bank ``m[0]``.

=====================  ==========================================  ============
Top-level unit         Content                                     In the spine
=====================  ==========================================  ============
``mps_clock_reset``    ``axil_clk`` divider, ``axil_phase`` flop,  Middle
                       reset synchronizers, test-mode bypass
``mps_lane_ingress``   Lane registers and credit counters,         West end
                       ``lane_ready``
``mps_xbar``           16 request skid buffers (4 entries),        Along the
                       allocator with rotating priority, four      spine
                       slot multiplexers, 8 bank credit counters
``mps_drain``          Frame sequencer, drain reads, stream        East end
                       output FIFO, AXI4-Stream
``mps_axil``           AXI4-Lite slave (``axil_clk`` domain)       Middle
``mps_regs``           Control, status and configuration in the    Middle
                       core domain, ``cfg_`` access to partitions
=====================  ==========================================  ============

The skid buffers sit in front of each partition's request pins, and each
partition's slot multiplexer and bank credit counters in front of its slot
pins. The allocator needs only the request destinations and the credits, so
it sits at the middle with the register block, next to the channel.

=====================  ==========================================  ======================
Partition unit         Content                                     In the partition
=====================  ==========================================  ======================
``mps_lane`` (2)       Event FIFO (8 entries), map SRAM, phase     Map row, lower band
                       select, request split, map port B access
``mps_group_cfg``      Range gates and bin shifts of 16 groups     Lower band
``mps_binner`` (4)     Range gate and bin of one slot              Lower band
``mps_merge``          Same-word combination of the four slots,    Lower band, centre
                       bank routing, early credit return
``mps_bank`` (2)       Write queue (``QUEUE_DEPTH`` entries),      Bank row, queue band
                       read-modify-write with forwarding, drain
=====================  ==========================================  ======================

SRAMs, clock gates and synchronizers are used only through the wrappers
``mps_sram_2p512x32``, ``mps_clock_gate`` (``sg13g2_lgcp_1``) and ``mps_sync``.

Pipeline
--------

The table counts edges from the one at which a lane handshake completes
(E0), for an event that meets no contention.

=====  ==========  =================================  =========================================
Edge   Level       Unit                               Registered at this edge
=====  ==========  =================================  =========================================
E0     top         lane ingress, west edge            Event, one lane credit consumed
E1     partition   lane input register, FIFO          Event, or FIFO entry behind a stall
E2     partition   map SRAM port A                    Pixel index as read address
E3     partition   lookup register                    Map word, straight from ``A_DOUT``
E4     partition   request outputs                    Two requests (group, weight, time)
E5     top         spine skid buffers                 16 request streams
E6     top         allocator                          Grants, bank credits consumed
E7     top         slot multiplexers                  Up to 4 granted requests a partition
E8     partition   slot registers                     4 slots
E9     partition   binners                            Range gate and bin, or dropped
E10    partition   merge, bank queue write            Merged requests, up to 4 entries a bank
E11    partition   bank SRAM port A                   Queue head as read address
E12    partition   read register                      Bank word
E13    partition   bank SRAM port B                   Forwarded, saturating sum
=====  ==========  =================================  =========================================

The plan had the allocation and the slot multiplexers in one cycle (E6). The
allocation is a count of the grants each bank can take over the skid heads,
and the multiplexer behind it crosses the spine, together about 25 gate
levels and long wires. We registered the grants first, so the slot registers
moved to E7 and used one of the four reserve cycles.

Slots ``2l`` and ``2l+1`` of every partition take only the eight streams of
local lane ``l`` (both destinations, from all four partitions), so each slot
is an 8-way choice. A request is eligible only while its bank still has a
credit after the same-bank requests ahead of it, and each pool takes its
first two eligible requests in a priority order that rotates every cycle.
Every stream comes first once in 16 cycles and then needs one credit, so no
stream starves. Against a full 16-way choice this cut the crossbar from
16,852 to 13,526 cells (Yosys, slow library) for 0.4% of the workload rate
(3746 against 3762 events per 1,000 cycles). A plain ``s mod 4`` assignment
would have halved it but lost 1.8% to 3.1% of the rate. An event
reaches its count at E13, three cycles inside the limit of 16 cycles from the
lane handshake to the bank write. The remaining spare cycles are kept for a
binner split and a transit register for the lanes that cross the spine. A
lane FIFO that is empty passes its new event straight to E2, and a bank queue
that is empty passes its new entry straight to E11.

Flow control
------------

Flow control is by credits everywhere, so no ready signal makes a round
trip across the die in one cycle. A loop's length runs from the edge at which
a credit is consumed to the first edge at which it can be consumed again, and
``C`` credits on a loop of length ``L`` allow ``C / L`` transfers a cycle. At
the target each lane and each of the 16 request streams carries 3.5 / 8 =
0.44 a cycle, and each of the 8 banks receives 3.5 x 2 / 8 = 0.875 requests a
cycle before merging.

Lane credits are counted at the west edge and come back when the entry leaves
the lane FIFO. Request credits are counted in the partition and come back when
the skid entry is granted. Bank credits are counted in the spine and come back
when the entry leaves the bank queue, or at once when the range gate drops the
request or the merge absorbs it.

==============  ===============  ======  ======================  =======
Loop            Credits          Length  Rate allowed            Needed
==============  ===============  ======  ======================  =======
Lane            8                5       8 / 5 = 1.6, capped     0.44
                                         at 1 by the handshake
Request stream  4                4 (5)   4 / 4 = 1.0 (0.8)       0.44
Bank            ``QUEUE_DEPTH``  7 (8)   16 / 7 = 2.3 (2.0)      0.875
==============  ===============  ======  ======================  =======

Figures in parentheses are for the worst case. A request credit needed one
cycle early by back-to-back lookups makes the request loop 5 cycles, and a
binner split would make the bank loop 8. The credit counters drop at the
grant (E6), ahead of the slot multiplexers, so no grant in flight is left
out of a bank's count and a queue can never overflow. ``lane_ready``
is a flop at the west edge, set from the lane's credit counter.

A bank performs at most one read-modify-write a cycle, so the ceiling is 8
bank operations a cycle, which is 4 events a cycle with two destinations. The
3.5 target keeps every bank busy in 7 of 8 cycles at saturation. With 0.875
requests a cycle on a loop of 6 to 8 cycles, 0.875 x 6 = 5.25 to 0.875 x 8 = 7
bank credits are in flight at any time, and only the rest of the queue
absorbs the bursts that random destinations bring (see Sizing).

Bank read-modify-write
----------------------

The bank loop is one cycle: read register, forwarding multiplexer, saturating
adder, SRAM ``B_DIN``. An entry latches its read address two edges before its
write, so its read does not see the writes of the two entries ahead of it. At
its write it compares its word address with the writes latched at the
previous two edges and takes its old value from the newer match, then the
older one, and only otherwise from the read register. A read of the word
that port B writes at the same edge is suppressed, because the SRAM has no
collision handling. That entry always finds the word among its two forwarded
writes. For three updates a, b and c of one word on consecutive cycles:

======  ======================  ======================  ======================
Edge    a                       b                       c
======  ======================  ======================  ======================
t       read address
t+1     word in read register   read address
t+2     writes old + a          stale word in register  read suppressed
t+3                             writes (a result) + b   no word in register
t+4                                                     writes (b result) + c
======  ======================  ======================  ======================

Counts saturate at 65535. A merged update can add up to 4 x 3 = 12 at once.

Memories
--------

The block contains 16 ``RM_IHPSG13_2P_512x32_c2_bm_bist`` two-port SRAMs
(685.49 x 219.77 um), two maps (one for each lane) and two banks (bank 0 for even
and bank 1 for odd macro-pixels) in each partition. The wrapper ties off the
BIST pins and ties ``A_DLY`` and ``B_DLY`` to 1.

=====  =====================================  ========================================
SRAM   Port A (read)                          Port B (read or write)
=====  =====================================  ========================================
Map    Lookup, address at E2                  Map read and write over ``cfg_``
Bank   Queue head at E10, drain read          Sum at E12, drain clear two cycles after
                                              the read, clearing after a core reset
=====  =====================================  ========================================

A bank word holds two 16-bit counts at address ``{m[3:1], bin[6:1]}``, and
``bin[0]`` selects the half. A map write that meets a lookup of the same word
is ordered as the interface specification describes (section "Where requests
meet"), so port A never reads the word that port B writes at the same edge.
The wrapper asserts this in every simulation, because the kit's model returns
the old word and would hide the collision. Map contents are kept through
every reset.

Clocks and resets
-----------------

=============  ==========================================  =========  ==============
Clock          Source                                      Period     Modes
=============  ==========================================  =========  ==============
``clk``        Port ``clk``                                8.51 ns    func
``axil_clk``   Generated from ``clk`` at the clock gate,   17.02 ns   func
               divided by two
``scan_clk``   Port ``clk``                                40 ns      shift, capture
=============  ==========================================  =========  ==============

The modes are func (``scan_en`` and ``test_mode`` low), shift (both high) and
capture (``test_mode`` high, ``scan_en`` low), which times the functional
paths at the scan clock.

The divider is a ``mps_clock_gate`` whose enable flop toggles every cycle, so
``axil_clk`` has one pulse in every two ``clk`` cycles and its rising edges
are ``clk`` rising edges. ``axil_phase`` is driven by that enable flop, so it
is high in each cycle that ends on an ``axil_clk`` rising edge. The divider is
held only while both resets are asserted, so a reset of either domain alone
leaves ``axil_clk`` running.

``rst_n`` is synchronized on ``clk`` and ``axil_rst_n`` on ``axil_clk``, each
by a two-stage ``mps_sync`` with asynchronous assertion. Each partition
synchronizes the core reset from the spine again, so that its release is timed
locally. With ``test_mode`` high the synchronizers are bypassed. Reset inputs
are bounded by ``set_max_delay``.

The minimum lengths are those of the interface specification: 4 ``clk``
cycles for ``rst_n`` and 4 ``axil_clk`` cycles (8 ``clk`` cycles) for
``axil_rst_n``. Either is longer than its two-stage synchronizer, and any 4
``clk`` cycles contain two ``axil_clk`` rising edges, so the AXI4-Lite side
always sees a core reset.

Scan
----

The top level has 8 chains and each partition 2. Chain ``c`` runs from
``scan_in[c]`` through chain ``c mod 2`` of partition ``c / 2`` and then
through a share of the spine's flops to ``scan_out[c]``. The partitions'
scan inputs thus keep their RTL drivers, and only the ``scan_out`` ports
change driver when the chains are stitched. Chains are stitched by location
after global placement at each level. ``scan_en`` and ``test_mode``
are not registered at either level. They are buffered nets, so every flop of
both levels changes between shift and capture at the same edge. Every flop is
clocked on the rising edge, because the approved cells include no lockup latch
to join flops of opposite edges in one chain. In shift mode ``scan_clk`` is
the only clock, and ``test_mode`` holds the ``axil_clk`` gate and every
data clock gate open.

Timing budgets
--------------

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock,
with 5% OCV derates early and late. Hold is also met at the fast corner. Port
budgets count from the mean clock arrival at the registers
(``at_mean_arrival``). Minimum delays are 0 ns, every port is driven by
``sg13g2_buf_4`` and loaded with 20 fF. The last column is the period less the
budget and the setup uncertainty.

==============  ================  =====================  =====================  ===========
Ports           Mode              Input delay            Output delay           Left inside
==============  ================  =====================  =====================  ===========
``lane_*``      func              3.8 ns on ``clk``      3.8 ns on ``clk``      4.45 ns
``m_axis_*``    func              3.4 ns on ``clk``      3.4 ns on ``clk``      4.85 ns
``axil_phase``  func                                     3.4 ns on ``clk``      4.85 ns
``s_axil_*``    func              8.5 ns on              8.5 ns on              8.26 ns
                                  ``axil_clk``           ``axil_clk``
every port      shift, capture    10 ns on ``scan_clk``  10 ns on ``scan_clk``  29.74 ns
partition       func              4.0 ns on ``clk``      4.0 ns on ``clk``      4.25 ns
==============  ================  =====================  =====================  ===========

``lane_ready`` is budgeted like the lanes' inputs and ``m_axis_tready`` like
the stream's outputs. Lane and stream ports are registered next to their pins.
AXI4-Lite, ``axil_phase`` and scan ports are registered in the spine, because
their budgets leave more than 4.8 ns for the climb from the south edge. Every
partition input is registered inside the partition and every output comes from
a flop. The 4.0 ns partition budget is a placeholder until the first top-level
placement shows the spine's wire delays.

Insertion delay is at most 5.1 ns from ``clk`` to every flop and every SRAM
clock pin, and skew is within 0.6 ns, both measured flat. The spreads of the
two levels add in flat timing, so each level is held to its own share:

==================================================  ========
Share of the 0.6 ns skew                            Budget
==================================================  ========
Spread inside a partition                           0.20 ns
Spread at the top                                   0.15 ns
Error between a partition's abstract and layout     0.15 ns
Margin                                              0.10 ns
==================================================  ========

Release 1.2 tightens this for margin: at most 0.45 ns flat and 0.25 ns
inside a partition, at the slow corner on extracted wires. The tree stage
trims the tree on placement estimates, which read the long branches behind
some clock gates short, so each level's repair stage balances again on the
extracted wires of every round. In the partition, a subtree of up to 64
sinks that lies outside a 0.2 ns window round the median arrival gets a
stronger or weaker leaf drive, loses a trim stage, or gets a stage of its
own, and a leaf over the clock-slew limit is sized up or split. At the top,
a buffer at the head of a partition's chain or of the spine's root chain
moves that whole window, so the four partitions are placed inside the
spine's own spread, which is the wider of the two. The spine's own subtrees
are then balanced as the partition's are, into a window that ends 0.02 ns
after the latest partition register by its view and reaches 0.35 ns before
it, which leaves 0.1 ns of the 0.45 ns for the view's error and the
estimated wires of each round's edits.

SRAM clock pins are balanced with the registers around them, at most 0.1 ns
early, with a clock slew under 0.2 ns at those pins. The read path from an
SRAM then needs about 7.6 ns of the 8.51 ns (6.6 ns clock-to-output at the slow
corner, 6.9 ns with the 5% derate, up to 0.4 ns setup of the capturing flop
and 0.26 ns uncertainty). That is why nothing sits between ``DOUT`` and its
register. SRAM input hold times reach 1.0 to 1.4 ns at the slow corner, and the
approved cells include no delay cell, so the flops that drive SRAM inputs get
hold buffers. We estimate them at about 4% of a partition's cell area, inside
the 10% cap on hold buffers at each level. Without drivers above drive 8 and
with the kit's fanout limit of 8, clock clusters have at most 8 sinks.

Static IR drop is split between the levels, 2.0% inside a partition and 1.0%
at the top. The two drops add, and together they use the 3% allowed on each
rail.

Floorplan
---------

Die and spine
~~~~~~~~~~~~~

The partitions form a 2x2 array around a horizontal spine that runs the full
width. ``u_part0`` (north-west) and ``u_part2`` (north-east) are placed in R0
above the spine, ``u_part1`` (south-west) and ``u_part3`` (south-east) in MX
below it, so every partition's pin edge faces the spine. The die follows from
the partition outline (next section), the channel and the 1.3:1 outline:

* Width: 19.68 + 1,605.12 + 30.24 + 1,605.12 + 19.68 = 3,279.84 um.
* Height: 3,279.84 / 1.3 = 2,523 um, rounded up to whole rows of the core:
  22.68 + 1,031.94 + 415.8 + 1,031.94 + 22.68 = 2,525.04 um.
* Ratio 1.299, area 8.28 mm2.

The edge margins hold the pin rows and the top-level supply ring. The spine
takes the height that the two partition rows leave, 110 rows or 415.8 um.
About 670 long nets cross its middle: the 16 request buses (16 x 21 = 336),
lanes 4 to 7 (4 x 22 = 88), the drain data of the two west partitions
(2 x 65 = 130), and about 115 configuration, grant and credit nets. They run
on the horizontal layers Metal3 and Metal5, both at a 0.42 um pitch in the
kit's technology LEF. We count Metal3 as 45% usable, since the spine's own
cells need most of it for local wiring, and Metal5 as 90% usable after the
via stacks of the supply.

====================  ==================  ==================
Spine height          415.8 um (built)    300 um (first plan)
====================  ==================  ==================
Tracks a layer        415.8 / 0.42 = 990  300 / 0.42 = 714
Usable on Metal3      445                 321
Usable on Metal5      891                 643
Usable in all         1,336               964
Long nets             670 (50%)           670 (70%)
====================  ==================  ==================

The first plan had a 300 um spine with a taller partition. Once the
partition shrank to its frozen outline, the 1.3:1 die left 415.8 um, so the
long nets take about half of the usable tracks. The spine's 27,032 cells
(359,864 um2 after synthesis, run 004) fill 27% of its
3,240.48 x 415.8 um.

Partition outline
~~~~~~~~~~~~~~~~~

A partition is 1,605.12 x 1,031.94 um (1.66 mm2), with its pin edge on the
south side in its own frame. The outline was set at RTL freeze from 52%
utilization of the frozen netlist, standard cells and SRAMs over the core:

* Width: 7.68 + 685.49 + 218.78 + 685.49 + 7.68 = 1,605.12 um. Two SRAMs a
  row, the central channel and a margin of two sites on each side. The SRAM
  rows fix it.
* Synthesized partition (run 011): 16,888 standard cells and four SRAMs, 841,542 um2, of which the
  four SRAMs take 4 x 150,650 = 602,600 um2 and the standard cells 238,942
  um2.
* Core height: 841,542 / (0.52 x 1,589.76) = 1,018.0 um, or 269 rows of
  3.78 um (1,016.82 um, 52.1%). With a margin of two rows at each edge the
  die is 1,031.94 um high.
* From north to south: margin, bank row (219.77 um), queue band (about
  180 um), map row (219.77 um), and the lower band with the pin edge (about
  397 um).

The queue band holds the bank queues and read-modify-write logic, about a
quarter of the cells, and the lower band the rest. The first plan gave the
queue band 230 um, but at the frozen height that left the lower band 347 um,
and global routing overflowed there around the group configuration's read
ports (run 011). The queue band was narrowed to 180 um.

Scan replacement, the clock tree and repair add to the cells after
synthesis, so the placed and routed partition reads higher than 52% (run 011
gives the figures).

Channel and south pins
~~~~~~~~~~~~~~~~~~~~~~

The two columns are 30 um apart, a plain channel without cells, inside the
40 um limit. Lane pins and ``clk`` are on the west edge and the stream pins on
the east edge, both at the spine's height. AXI4-Lite, ``axil_phase``,
``axil_rst_n`` and the scan ports (about 140 pins) are on the south edge,
spread over about 400 um centred on the channel.

The channel alone is too narrow for them. Its 30 um give 62 tracks on each of
Metal2 and Metal4 (0.48 um pitch) and 13 on TopMetal1 (2.28 um pitch), 137 in
all, fewer than 140 even if every track were used, and it has no rows for
repeaters along its 1,110 um. The pins therefore climb to the spine on
TopMetal1 over ``u_part1`` and ``u_part3``, between the partitions' TopMetal1
straps. Across
400 um TopMetal1 has 400 / 2.28 = 175 tracks. A 2.2 um strap with its spacing
on both sides blocks about 7.1 um, or 3 tracks, so with a VDD and VSS pair
every 75.6 um (the kit's usual grid) about 5.3 x 6 = 32 tracks are lost and
about 143 remain, with the channel's Metal2 and Metal4 tracks in reserve. The
partition abstract must block TopMetal1 only under its own straps and pins,
not over its whole area.

SRAM placement
~~~~~~~~~~~~~~

In the partition's own frame the two bank SRAMs form a row along the north
edge and the two map SRAMs a second row about 180 um below it. Bank 0 and the map of
lane 0 are on the west, bank 1 and the map of lane 1 on the east. Every SRAM
faces its pins south toward its logic. The signal pins lie along the lower
long edge, the data bits over the whole width and the clocks, addresses and
enables near the middle, port A's group on the east side of it. The west SRAM
of each row is placed in R0 and the east one in MY, so both port A groups lie
on the side nearer the central channel. SRAMs are never rotated by 90 degrees.

The bank queues and read-modify-write logic sit in the band between the rows,
directly under the bank pins. The lane FIFOs, lookup, slot registers, binners
and merge sit below the map row, next to the pin edge. Traffic between the two
bands passes through the central channel, whose 200 um give 416 vertical
tracks on each of Metal2 and Metal4 and leave rows for repeaters.

Power grid and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ================  ================================================
Level       Signals           Supply
==========  ================  ================================================
Partition   Metal1 to Metal5  Metal1 rails, Metal5 straps crossing each SRAM's
                              Metal4 supply pins, TopMetal1 straps that carry
                              the supply pins
Top         Up to TopMetal1   Metal1 rails in the spine, TopMetal2 straps
                              joined to every partition's TopMetal1 pins
==========  ================  ================================================

The top crosses the partitions only on TopMetal1, because the SRAM strips and
the partitions' own routing take Metal1 to Metal5.

Clock tree
~~~~~~~~~~

The top's tree runs from the ``clk`` pin along the spine to its middle and
branches there to the four partition clock pins, each at the middle of its
pin edge, about 820 um away. We plan about 2.0 ns from the pin to each
partition's clock pin and about 2.5 ns inside a partition, 4.5 ns in all,
which leaves 0.6 ns under the 5.1 ns cap. The spine's flops and the
``axil_clk`` branch are balanced to the same insertion delay. With at most 8
sinks a cluster, a few thousand sinks need four cluster levels (8^4 = 4,096).
The ``A_CLK`` and ``B_CLK`` pins sit near the middle of each SRAM's pin edge
and are balanced with the registers around them.

Clock gating
~~~~~~~~~~~~

Release 1.0 spent about 85 mW of its 154.45 mW on the clock: 32.6 mW in the
tree and about 52.8 mW in the flops' clock pins (run 021, where the clock-pin
share is an estimate). The largest register arrays take a new value in only a
few percent of the cycles. From release 1.1 on, each group of
registers that loads together has its own clock gate, an ``mps_clock_gate``
on the approved ``sg13g2_lgcp_1``. Apart from the slot registers, a gated
group loads in exactly the cycles in which it loaded before, so the enable of
each gate is the write condition that the RTL already had, and the register
keeps no hold multiplexer.

==========  ===============  ==================  =====  ==========  ==========================================
Level       Unit             Registers           Gates  Flops each  Enable
==========  ===============  ==================  =====  ==========  ==========================================
Top         ``u_xbar``       Skid entries        64     20          ``req_valid[s]`` and write pointer ``= e``
Top         ``u_xbar``       Slot registers      16     18          Slot select of the cycle (next slot valid)
Top         ``u_drain``      Stream FIFO words   8      64          ``fifo_push`` and write pointer ``= e``
Partition   ``u_lane*``      Event FIFO entries  16     21          ``push`` and write pointer ``= e``
Partition   ``u_bank*``      Queue entries       32     17          Column write of the entry's row
Partition   ``u_group_cfg``  GROUP registers     16     27          GROUP write to that group
==========  ===============  ==================  =====  ==========  ==========================================

That is 88 gates and 2,080 flops at the top and 64 gates and 1,312 flops in
each partition, 7,328 of the block's 11,932 flops (61%). Only the slot registers
change what they hold: while a slot is idle they keep the last request where
they were cleared to zero before. Every reader of a slot qualifies it with
its valid bit, so nothing at the block's ports changes. SRAM clock pins stay
ungated, because the SRAM's Liberty charges no clock power in a cycle without
``A_MEN`` or ``B_MEN``.

The gate's latch is open while its clock is low, so the enable must settle
before the rising edge at the gate's ``CLK`` pin, and ``GCLK`` is the clock
ANDed with the latched enable. The gate's clock arrives earlier than its
registers' by the gate and the buffers below it, 0.49 to 0.61 ns at the slow
corner (0.21 to 0.26 ns at the fast one), so an enable has that much less
than a register's data input, less the gate's setup of about 0.24 ns. Three
enables are long. The lane FIFO's passes through the map-write hold and the
stream credits into ``read`` and ``push``, 19 cells deep, and the queue's
through the merge. The stream FIFO's sees ``m_axis_tready``, which keeps
about 4.0 ns inside instead of the port table's 4.85 ns. Enables are
launched by registers whose clock arrives after the gate's, so hold at the
gate has the clock-to-output delay in hand.

``test_mode`` is the test enable of every gate, as it is of the
``axil_clk`` gate, so all gates are open in shift and in capture, and every
scan flop shifts and captures at every scan clock edge. The capture cycle
then does not observe the enable logic, so scan patterns do not test it. We
accept that, because it keeps capture the same for every flop and lets the
scan simulation hold the port's ``scan_en`` against each flop's own enable.

The tree builder treats each gate as a sink of the ungated tree and builds a
small tree under it. The gate is placed among its registers, and with at most
8 sinks on the gate's output a gate of 17 to 64 flops drives one level of 3
to 8 buffers. That gate stage (0.49 to 0.61 ns at the slow corner) is 0.2 to
0.3 ns slower than the two buffer levels of a free branch (about 0.30 ns), so
the tree builder puts the gates a level higher, and the clock trim after it
slows the early free leaves and splits early groups off branch nets. The
insertion and skew budgets above stay as they are and now include the gate
stage. The insertion delay may grow by about 0.3 ns over release 1.0's
3.45 ns, still well under the 5.1 ns cap. The spread inside a partition must
stay within 0.20 ns and at the top within 0.15 ns with gated and free
branches mixed. Without that balance a free flop that feeds a gated flop
directly (the FIFO entries, the GROUP registers and the scan links) would
miss hold at the fast corner, so the flow repairs hold at both corners after
the tree.

The gated flops drew about 31 mW of release 1.0's flop power (run 021) and
load in under 10% of the cycles, except the slot registers. We estimate the
saving at 22 to 29 mW in the flops and a third of the tree's 32.6 mW, against
about 1 mW for the 344 gates and whatever the tree adds to balance the gated
branches. These are estimates. The target for release 1.1 is at most
123.5 mW on the workload, and the power run of the rebuilt block decides it.

Spare cells
-----------

Both levels carry clusters of unused cells, so that a late logic fix can be
made by changing metal and via layers only. A cluster holds the cells below,
19 in all, 79.2 um of row or 299.4 um2. Every input is tied to one of the
cluster's own tie cells and every output is left open. Cells and nets are
named ``spare_cNN_`` and the kind, for example ``spare_c03_nand2`` and its
net ``spare_c03_low1``.

========================  ==================================  =====  ===============================
Kind                      Cell                                Count  Inputs held
========================  ==================================  =====  ===============================
``flop0``, ``flop1``      ``sg13g2_sdfrbp_1``                 2      low (D, SCD, SCE, CLK, RESET_B)
``inv2``, ``inv4``        ``sg13g2_inv_2``, ``sg13g2_inv_4``  2      low
``buf2``, ``buf4``        ``sg13g2_buf_2``, ``sg13g2_buf_4``  2      high
``nand2``                 ``sg13g2_nand2_1``                  1      low
``nor2``                  ``sg13g2_nor2_1``                   1      high
``and2``                  ``sg13g2_and2_1``                   1      low
``or2``                   ``sg13g2_or2_1``                    1      high
``xor2``                  ``sg13g2_xor2_1``                   1      low
``mux2``                  ``sg13g2_mux2_1``                   1      low
``aoi21``                 ``sg13g2_a21oi_1``                  1      low
``oai21``                 ``sg13g2_o21ai_1``                  1      low
``tiehi``                 ``sg13g2_tiehi``                    1      drives the 6 high inputs
``tielo0`` to ``tielo3``  ``sg13g2_tielo``                    4      drive the 27 low inputs
========================  ==================================  =====  ===============================

Ties
~~~~

Each input is held at the level at which the kit's typical Liberty gives its
cell the lower leakage: high on the buffers and the NOR and OR gates, low on
the rest. The flops' ``RESET_B`` is held low, so a spare flop sits in reset.
That is its lowest-leakage state too (705.8 pW against 735.3 pW released), and
it keeps Q at 0 from power-up whatever the tied clock does, so no gate-level
simulation sees an unknown spare. A change that uses a spare flop connects
its ``RESET_B`` to the reset of its domain, along with D and CLK.

The kit limits every output to 8 loads, and a tie cell is no exception, so
the 33 inputs of a cluster need five tie cells. The ``tiehi`` takes the six
high inputs and four ``tielo`` take the 27 low ones (8, 8, 8 and 3). The
``tiehi`` and ``tielo3`` have room left for a change that needs a constant.
A cluster leaks about 3.3 nW at the typical corner, 0.45 uW over the block's
136 clusters (an estimate from the typical Liberty alone).

Count and place
~~~~~~~~~~~~~~~

We want every placed logic cell within about 100 um of a cluster, so the
pitch is 200 um. The extent of each level's rows is cut into tiles of about
200 um, and every tile that holds placed logic gets one cluster at the centre
of that logic's extent. A logic cell is then at most half a tile from its
cluster's target in x and in y, or 141 um in a straight line. In dense areas
a cluster's cells land up to about 20 um from the target, which the measured
reach below includes.

=========  =====================  =====================  ========  =====  ========  ===============  ==============
Level      Rows' extent (um)      Tiles (um)             Clusters  Cells  Area um2  Share of cells   Reach (um)
=========  =====================  =====================  ========  =====  ========  ===============  ==============
Partition  1,589.76 x 1,016.82    8 x 5, 198.7 x 203.4   26        494    7,784     2.3% of 21,700   117.2 (153.3)
Top        3,240.48 x 408.24      16 x 2, 202.5 x 204.1  32        608    9,580     1.9% of 32,700   110.9 (142.4)
=========  =====================  =====================  ========  =====  ========  ===============  ==============

Reach is the largest distance from a placed logic cell to the centre of its
nearest cluster, taken as the larger of the x and y offsets, with the straight
line in parentheses. The share is of each level's final cell count in release
1.1. In the partition, 16 clusters sit in the lower band, 8 in the queue band
and 2 in the central channel beside the map SRAMs, and the tiles over the
bank SRAMs hold no logic. The top's 32 clusters cover the whole spine. The
block holds 4 x 494 + 608 = 2,584 spare cells, 2.2% of about 119,500. The
partition is a little over 2% because of the four low ties that the fanout
limit adds to every cluster. Without them a cluster has 15 cells and the
partition 1.8%.

The spares are added at the end of the detailed placement stage of each
level, after legalization and setup repair. Free sites are found from the
rows, which are already cut around the macros and their halos, and from the
placed cells. Each spare in turn, flops first, takes the free position
nearest its cluster's target. The spares are placed FIRM, so that every later
legalization leaves them where they are, and the stage then runs
``check_placement``.

Later stages
~~~~~~~~~~~~

The gates and ties are ``dont_touch``, so no repair sizes, buffers or removes
them. The flops are not, because a ``dont_touch`` flop stops the tree builder
(ODB-0370). They are held by their FIRM placement, and since their outputs are
open and their inputs sit on short tie nets within the fanout limit, no repair
has a reason to touch them. ``global_connect`` skips ``dont_touch`` cells, so
the supplies are connected before ``dont_touch`` is set. The tie fanout repair
runs before the spares exist, and no later stage runs it. A buffer removal
must be given the names of the buffers to remove, because with an empty list
it takes every buffer.

A spare flop's clock pin is tied, not on the clock net, so the tree builder
does not count it as a sink and the spares add nothing to the clock's load,
power or skew. A change that uses a spare flop connects its CLK to the
nearest leaf net of the tree. STA sees each spare flop as an unclocked
register with an arrival of minus infinity at its clock pin, so a flow step
that takes clock arrivals must list registers by clock
(``all_registers -clock [all_clocks]``) and not all registers.

Synthesis and sign-off
~~~~~~~~~~~~~~~~~~~~~~

The spares are not in the synthesized netlists. They enter the databases at
detailed placement, so the final netlists, the GDS and the hand-off views
hold them.

* Equivalence: the equivalence and RTL checks compare the outputs and the
  next state of every register. No spare reaches an output or a register, so
  the spare flops are registers with no fanout and need no entry.
* Structure: the spare gates have constant inputs and open outputs. The
  sign-off notes say that spares need no entry. If a full run lists them as
  constant outputs or unread inputs, they get an ``[[allow]]`` entry with the
  names ``spare_*`` and the reason that they are spare cells for metal-only
  changes.
* Scan: the spare flops' SCE and SCD are held low, so they stay in functional
  mode, off every chain. Checks that hold every scan flop to one chain, and
  every SCE pin to ``scan_en``, leave out the flops named ``spare_*``.
* Crossings and timing: with its clock pin tied, a spare flop belongs to no
  clock domain and is no timing endpoint.
* LVS: the spares are ordinary cells in the database and in the GDS, and their
  open outputs are pins without a net in both, so LVS compares them as any
  other cell.

An ECO that uses spares lists the cells it connects under ``except`` in its
``[frozen]`` table, with the reason. The integration notes list every cluster
with its place, generated from the placed databases.

Sizing
------

``QUEUE_DEPTH``, the bank write-queue depth, moves area most. We plan 16
entries, and 8 to 32 are allowed at the same throughput. The first synthesis
counts each level against the estimates of 13,000 cells a partition and
15,000 for the top (67,000 in all), and the depth is then set within the range
to come nearest them. It must not go below 12 without a workload run that shows
the rate holds, because 5 to 7 bank credits are always in flight on the 6 to
8 cycle loop. At 16 entries 9 to 11 remain for bursts, and at 8 almost none.

RTL freeze
----------

The RTL is frozen at commit ``e79bc8b``, the last one that changed ``rtl/``.
The partition outline (1,605.12 x 1,031.94 um) and the die (3,279.84 x
2,525.04 um) above follow from its synthesized netlist (run 011), and both
floorplans were built again to them. A later RTL change needs a reason from
a report, a review or a failing test, and its run record gives that reason.

The RTL was opened once since, for the clock gates of release 1.1, because
the power report of release 1.0 showed that the clock into registers that
hold their value took most of the block's power (run 021). The design review
of that change (G5) also moved the map SRAMs' write enable. The RTL is frozen
again at commit ``62ecd99``. Both outlines stay as they are, so both levels are
built again at the same die sizes. Design revision 2 leaves the checkout's
RTL as it is (see "Design revision 2").

The RTL was opened a third time to mend the AXI4-Lite port under a core
reset in revision 1 (commit ``4f56424``): the AWREADY and ARREADY flops are
cleared by the AXI4-Lite reset alone, as in revision 2. The top was laid out
again from that RTL and missed setup by 0.4 ns (run 036), so the mend is
made with metal only on release 1.2's routed top, as revision 2 is (see
"Base layers").

Base layers
-----------

Both revisions of the top are made from release 1.2's routed top, the base
layers, with metal only. With the mended RTL in the checkout, the base
layers' RTL is kept as ``eco/base.patch``, which ``make`` applies to a copy
of ``rtl/`` to synthesize the base netlist. That netlist must equal
release 1.2's byte for byte, and ``make synth-top`` stops when it does not,
so an edit to ``rtl/`` can never lay out a new base that still passes as a
metal-only change. The constraints and layout scripts stay those of release
1.2. Revision 1's change (``eco/revision1.tcl``) moves one pin on the routed
base, and ``rtl/`` synthesized on its own is its reference netlist.

This departs from the rule that a metal-only change keeps the frozen
design's RTL in the checkout, because the RTL of the offered revision 1 must
be the mended one and a new layout did not close (run 036).

Design revision 2
-----------------

Release 1.3 carries design revision 2 (interface specification, section
"Design revisions"), which lets the stream end a packet after every pair of
macro-pixels. It is made as a metal-only change of the base layers with the
spare cells, and its table moves revision 1's pin as well. Revision 2's RTL,
model and bench changes are one patch, which ``make eco-src`` applies to a
copy in ``build/eco/src``. ``make synth-eco`` synthesizes the copy with the
top's settings as the reference netlist for the equivalence check, and the
copy's bench, coverage and mutants run on it. The copy is never placed.

The change stays in the spine:

==============  ==============================================================
Unit            Change
==============  ==============================================================
``mps_regs``    ID reads ``0x4d50_5302``. A new register ``pair_last``
                (DRAIN_DELAY bit 16) is written together with DELAY and
                cleared by the core reset.
``mps_drain``   A new register ``pair_drain`` takes the drain's copy of
                ``pair_last`` at drain start. The stream's last-beat register
                becomes two: ``last_beat`` (beat 2047), which alone ends the
                drain, and ``pair_beat`` (beat number modulo 64 is 63, with the
                copy set). ``m_axis_tlast`` is their OR, so it passes one gate
                between its registers and the port's output buffer.
``mps_top``     ``pair_last`` runs from ``u_regs`` to ``u_drain``.
==============  ==============================================================

Verification
------------

The self-checking top-level testbench is written from the interface
specification by an engineer other than the RTL's author, and checks every
drained beat against the reference model. It asserts that no credit counter
underflows and no queue or skid buffer overflows, and the SRAM wrapper's
collision assertion is active in every run. Mutants and coverage are run by
the sign-off tool (``signoff``).

The sustained workload offers an event on all eight lanes every cycle, with
uniform pixels and timestamps and the evenly spread map (pixel ``i`` goes to
two macro-pixels in different partitions with weight 2 each, and every
macro-pixel takes the same share). The rate is the accepted events over the
cycles of a steady window of at least 2,000 cycles, with the drain time
reported apart. The bench prints it as
``FIGURE sustained_events_per_kcycle N`` (goal at least 3500), and the run
also gives the activity for power. ``make rate`` runs the same workload on
the RTL and on the final netlists of both levels. In runs 017 and 020 each
accepted 11,240 events in a window of 3,000 cycles, 3746 events per 1,000
cycles with ``QUEUE_DEPTH`` 16, and a probe event without contention reached its count
13 cycles after its lane handshake.
