Breezeway-MPS interface
=======================

Breezeway-MPS sums SPAD events from eight event lanes into 64 macro-pixel
histograms of 128 bins each and streams all of them out at frame end. This
document gives every port of the top level (``mps_top``) and of the partition
(``mps_part``), the register map and the behaviour seen at the ports and
registers. The testbench and the reference model are written from it.

Design revisions
----------------

The low byte of ID gives the design revision. Everything in this document
holds for both revisions unless a revision is named.

========  ===============  ===========  ============================================
Revision  ID               Releases     Change
========  ===============  ===========  ============================================
1         ``0x4d50_5301``  1.0 to 1.2,  First design.
                           1.5
2         ``0x4d50_5302``  1.3 to 1.5   DRAIN_DELAY.PAIR_LAST can end a stream
                                        packet after every pair of macro-pixels.
========  ===============  ===========  ============================================

Both revisions are made from release 1.2's base layers with metal only.
Revision 2 adds one register bit, PAIR_LAST, and with it set a frame goes out
as 32 packets of 64 beats, one for each pair of macro-pixels (see "Drain").
The bit sits in DRAIN_DELAY and not in CTRL because every CTRL write also sets
PHASE, so a driver that read-modify-writes CTRL near a drain start would break
the phase alternation. With PAIR_LAST clear, every port behaves as in revision
1 except for the read data of ID and DRAIN_DELAY. The sustained rate (3746
events per 1,000 cycles in the workload of the design plan) and the 13 cycles
from a lane transfer to the count of an event without contention are therefore
the same in both revisions.

In both revisions of release 1.5, as in release 1.4, AWREADY and ARREADY are
cleared by the AXI4-Lite reset alone and fall under ``rst_n`` only at
``axil_clk`` edges (see "Resets"). Releases 1.0 to 1.3 clear them with
``rst_n`` as well, in mid-cycle, and their port can wait for a beat that the
master counted but the slave did not take.

Clocks and conventions
----------------------

Every flip-flop is clocked on the rising edge of ``clk`` (117.5 MHz, 8.51 ns)
or of ``axil_clk``. ``axil_clk`` is made inside the block by gating ``clk`` in
every other cycle, so it runs at 58.75 MHz and its rising edges are rising
edges of ``clk``. Which ``clk`` edges they are is not known outside after a
reset, so the output ``axil_phase`` gives it: ``axil_phase`` is high in each
``clk`` cycle that ends on an ``axil_clk`` rising edge. An AXI4-Lite master
clocks itself on those edges.

A transfer on a valid/ready port takes place at a rising edge of its clock at
which both valid and ready are high. All resets are active low with
asynchronous assertion. Bit fields are written ``[msb:lsb]``.

Timing is counted in ``clk`` edges. E0 is the edge at which an event is
transferred on its lane, A0 the edge at which an AXI4-Lite access has its
last beat taken (the later of AW and W for a write, AR for a read), and M the
edge at which ``lane_frame_end`` is taken. E0 + n is the n-th edge after E0.
An access starts at the later of A0 and the edge at which the answer before
it was taken, because a read held behind a write reaches the core side only
once the write's answer has been taken.
An output that changes at an edge holds its new value in the cycle after it.
After a reset pin rises, edge 1 is the first ``clk`` edge after the rise.

Top-level ports
---------------

Event lanes (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``lane_valid``         in     8      Lane ``i`` offers an event.
``lane_ready``         out    8      Lane ``i`` accepts an event at this edge.
``lane_pixel``         in     72     Pixel index of lane ``i`` in ``[9i+8:9i]``.
``lane_time``          in     96     Timestamp of lane ``i`` in ``[12i+11:12i]``.
``lane_frame_end``     in     1      One-cycle frame-end marker, no handshake.
=====================  =====  =====  ==============================================

``lane_ready`` comes straight from a flip-flop. It can be high while
``lane_valid`` is low, and a lane may hold ``lane_valid`` high for as long as
it likes. ``lane_pixel`` and ``lane_time`` are sampled only at a transfer.

Histogram stream (east edge, ``clk``, AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``m_axis_tdata``       out    64     Two bank words, see "Drain".
``m_axis_tvalid``      out    1      Beat valid.
``m_axis_tready``      in     1      Sink accepts the beat.
``m_axis_tlast``       out    1      Last beat of a frame (beat 2047), and in
                                     revision 2 of each macro-pixel pair when
                                     PAIR_LAST is set, see "Drain".
``m_axis_tuser``       out    16     ``[15:1]`` frame number, ``[0]`` map phase.
=====================  =====  =====  ==============================================

``m_axis_tvalid`` stays high until the beat is taken, and the beat does not
change while it waits.

Configuration (south edge, ``axil_clk``, AXI4-Lite)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``s_axil_awaddr``      in     16     Write byte address.
``s_axil_awvalid``     in     1
``s_axil_awready``     out    1
``s_axil_wdata``       in     32
``s_axil_wstrb``       in     4      Must be ``4'hf``, see "Register access".
``s_axil_wvalid``      in     1
``s_axil_wready``      out    1
``s_axil_bresp``       out    2      ``2'b00`` OKAY or ``2'b10`` SLVERR.
``s_axil_bvalid``      out    1
``s_axil_bready``      in     1
``s_axil_araddr``      in     16     Read byte address.
``s_axil_arvalid``     in     1
``s_axil_arready``     out    1
``s_axil_rdata``       out    32
``s_axil_rresp``       out    2      ``2'b00`` OKAY or ``2'b10`` SLVERR.
``s_axil_rvalid``      out    1
``s_axil_rready``      in     1
``axil_phase``         out    1      High in each ``clk`` cycle that ends on an
                                     ``axil_clk`` rising edge.
=====================  =====  =====  ==============================================

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``clk``                in     1      Core clock (west edge). Scan clock in test.
``rst_n``              in     1      Core reset (west edge).
``axil_rst_n``         in     1      AXI4-Lite domain reset (south edge).
``scan_en``            in     1      Scan shift enable.
``test_mode``          in     1      Test mode, held high in shift and capture.
``scan_in``            in     8      Chain inputs.
``scan_out``           out    8      Chain outputs.
=====================  =====  =====  ==============================================

In functional operation ``test_mode`` and ``scan_en`` are held low.

Register access
---------------

The AXI4-Lite slave takes one access at a time. A write needs both its
address and its data beat, which may come in either order or together, and
is answered on B. A read is answered on R. Every register and table word is
32 bits and is written whole. An access to an address that the map below
does not name is answered with SLVERR, with read data 0. Writes to read-only
registers are ignored and answered with OKAY. A write whose ``s_axil_wstrb``
is not ``4'hf`` changes nothing and is answered with SLVERR, whatever its
address. The two low address bits are ignored. A write and a read that are
offered at the same edge are both taken, and the write is carried out and
answered first. A read that is taken ahead of both beats of a write is
carried out and answered first, so it returns the word from before the
write. The write's beats are then taken at the first ``axil_clk`` edge after
the read's answer is taken, as the ready outputs below give. Reserved bits
read as 0.

The slave holds a beat from the edge at which it is taken until the edge at
which its access is answered. It is idle when it holds no beat, carries out
no access and has no answer waiting. The ready outputs are set at each
``axil_clk`` edge from the state after that edge:

==================  ===============================================================
Output              High after an ``axil_clk`` edge when
==================  ===============================================================
``s_axil_awready``  no write address is held, the core side is open, and either a
                    write's data beat is held alone or the slave is idle
``s_axil_wready``   no write data is held, and either a write address is held or
                    the slave is idle and the core side is open
``s_axil_arready``  the slave is idle and the core side is open
==================  ===============================================================

The core side is open except around a reset (see "Resets"). BVALID or RVALID
rises ``n`` ``axil_clk`` cycles after the access's start (see "Clocks and
conventions") and stays high until it is taken:

===============================================================  ===
Access                                                           n
===============================================================  ===
ID to FRAME, and unmapped addresses                              3
GROUP read or write, MAP write                                   4
MAP read                                                         5
Write with ``s_axil_wstrb`` not ``4'hf``, whatever its address   1
===============================================================  ===

A read of ID to FRAME returns the register as it is after the second ``clk``
edge from the access's start. This matters for the registers that change by
themselves (STATUS, FRAME and CTRL.PHASE).

A write takes effect at a fixed edge after its last beat:

===============  ========  ==================================================
Register         Edge      Effect
===============  ========  ==================================================
DRAIN_DELAY      A0 + 3    DELAY applies to a drain that still waits,
                           PAIR_LAST to the next drain start.
STATUS           A0 + 3    Bits written with 1 are cleared.
CTRL             A0 + 4    PHASE is set in the frame sequencer.
GROUP[m]         A0 + 5    Requests binned after this edge use the new word.
MAP[l][w]        A0 + 5    The SRAM word is written.
===============  ========  ==================================================

Register map
~~~~~~~~~~~~

===============================  ===========  ======  =================================
Address                          Name         Access  Reset
===============================  ===========  ======  =================================
``0x0000``                       ID           RO      ``0x4d50_5301`` (revision 1),
                                                      ``0x4d50_5302`` (revision 2)
``0x0004``                       CTRL         RW      ``0x0000_0000``
``0x0008``                       STATUS       RO/W1C  ``0x0000_0000``
``0x000c``                       DRAIN_DELAY  RW      ``0x0000_0010``
``0x0010``                       FRAME        RO      ``0x0000_0000``
``0x1000 + 4*m``, m = 0 to 63    GROUP[m]     RW      ``0x05ff_f000``
``0x4000 + 0x800*l + 4*w``       MAP[l][w]    RW      kept through every reset
===============================  ===========  ======  =================================

CTRL

======  ========  ===============================================================
Bits    Field     Function
======  ========  ===============================================================
0       ALT_EN    When set, the map phase toggles at every drain start.
1       PHASE     The map phase used for lookups. A write sets it at once.
31:2    reserved  Read as 0.
======  ========  ===============================================================

STATUS

======  ============  ============================================================
Bits    Field         Function
======  ============  ============================================================
0       CLEARING      The banks are being cleared after a core reset. A read
                      offered in the clearing waits until the core side opens,
                      which is after the clearing has ended, so a read on
                      AXI4-Lite always returns 0 here.
1       DRAINING      A drain is running. Set at its start S (see "Drain
                      start") and cleared at its end T (see "Drain").
2       FRAME_END     A marker has been taken and its drain has not ended. Set
                      at M + 1 and cleared at the T of that marker's drain
                      unless another marker is pending.
3       MARKER_HELD   A second marker is held for the next drain. Set at the
                      edge after the held marker is taken and cleared at T,
                      unless a marker taken at T - 1 takes its place.
8       DRAIN_WAITED  Sticky, write 1 to clear. The block was not empty when a
                      drain's delay ran out (see "Frame end").
9       OVERRUN       Sticky, write 1 to clear. A marker arrived while one was
                      already held, and was dropped.
======  ============  ============================================================

DRAIN_DELAY

======  =========  ==============================================================
Bits    Field      Function
======  =========  ==============================================================
15:0    DELAY      The least number of ``clk`` edges from a marker's edge to the
                   drain start (see "Drain start").
16      PAIR_LAST  Revision 2. When set, a drain also raises ``m_axis_tlast``
                   on the last beat of every macro-pixel pair (see "Drain").
                   Reserved in revision 1.
31:17   reserved   Read as 0.
======  =========  ==============================================================

FRAME ``[14:0]`` is the number of the frame that is being counted. It starts
at 0 after a core reset and advances by one at every drain start.

GROUP[m] holds the range gate and bin width of macro-pixel ``m``:

=======  ===========  ==========================================================
Bits     Field        Function
=======  ===========  ==========================================================
11:0     RANGE_LOW    Lowest timestamp that is counted.
23:12    RANGE_HIGH   Highest timestamp that is counted (inclusive).
26:24    BIN_SHIFT    Bin width is ``2**BIN_SHIFT`` timestamp units. Values 0
                      to 5 cover the whole timestamp range. 6 and 7 are
                      stored and used by the same formula.
31:27    reserved     Read as 0.
=======  ===========  ==========================================================

MAP[l][w] is the group-map word of pixel ``w`` on lane ``l``. Bits ``[15:0]``
are phase 0 and ``[31:16]`` phase 1. Each phase holds destination 0 in its low
byte and destination 1 in its high byte, each as ``{weight[1:0],
macro_pixel[5:0]}``. A weight of 0 means that the destination is unused.

Normal operation
----------------

Event path
~~~~~~~~~~

An event accepted on lane ``l`` with pixel ``p`` and timestamp ``t`` is
looked up in MAP[l][p] with the phase that CTRL.PHASE gives. Each destination
``d`` with a weight ``w`` other than 0 adds ``w`` to one bin of macro-pixel
``m``:

* The event is counted only if ``RANGE_LOW <= t <= RANGE_HIGH`` of GROUP[m].
* Its bin is ``(t - RANGE_LOW) >> BIN_SHIFT``.
* An event whose bin would exceed 127 is dropped for that destination. It is
  never folded or clamped into a bin.

Counts are 16 bits and saturate at 65535. Two destinations of one event may
name the same macro-pixel, and then both are counted. All updates that reach
one count, in one cycle or in consecutive cycles, add up exactly (up to
saturation), whatever their order.

Without contention an event reaches its count no later than 16 ``clk``
cycles after its transfer. The event path is lossless: an accepted event is
always counted unless a range gate or the bin limit drops it.

Event timing
~~~~~~~~~~~~

An event that meets no other traffic passes these edges:

=========  ==================================================================
Edge       Step
=========  ==================================================================
E0         Transfer on the lane.
E2         Lookup: its map word is read.
E4         Its requests leave the lookup register with the phase in force.
E5         The requests enter their spine buffers.
E6         Grant, at the earliest (see "Crossbar allocation").
E9         Binning, three edges after the grant, with the GROUP word in force.
E10        Entry in the bank queue, unless the merge absorbs the request.
E11        Issue from the queue, two edges after binning at the earliest.
E13        Count written, two edges after the issue.
=========  ==================================================================

A lookup waits while the lane's lookup register still holds a word whose
requests have no request credit, and a grant waits as the allocation below
decides. Each bank issues one entry a cycle, in the order in which they were
queued, so an entry that meets others in its queue is written later than E13.
Same-word requests binned at one edge are merged into one entry, which is
written at E13 like a single request. Two requests of one event that name
different words of one bank are queued one behind the other and written at
E13 and E14.

Each lane has 8 credits in the spine, one for each entry of its lane FIFO.
A transfer takes one at its edge, and it counts again from the edge after
the event's lookup (E3 when the lookup does not wait). ``lane_ready`` is set
at each edge from the credits left after that edge, so it falls only at an
edge at which the lane took its last credit. Each request stream has 4
credits, the depth of its spine buffer. A request that leaves the lookup
register at edge X is granted at X + 2 at the earliest, and its credit serves
again a request that leaves two edges after its grant (X + 4 when the grant
does not wait). A lookup at edge L that follows one at L - 1 needs, on both
streams of its lane, a credit free at L that the requests leaving at L do not
take. A lane that offers an event in every cycle therefore fills its FIFO
even when nothing else uses its pools and banks. From then on it takes five
events in every six cycles, and ``lane_ready`` is low in one cycle of every
six. Such a lane never has more than one credit once ``lane_ready`` has
first fallen, and its requests never wait in the lookup register, because a
stream cannot send more than four requests in four edges. So ``lane_ready`` is high after edge ``s`` exactly when a lookup
was made at ``s - 1``, and the requests of that event leave the lookup
register at ``s + 1``.

Crossbar allocation
~~~~~~~~~~~~~~~~~~~

Each partition has four slots. Slots ``2l`` and ``2l+1`` form pool ``l`` and
take only requests from local lane ``l`` of the four partitions, that is from
lanes ``l``, ``2+l``, ``4+l`` and ``6+l``. In a pool, destination ``d`` of an
event from partition ``i`` is candidate ``c = 2i + d``. At every edge each
pool looks at the head of the spine buffer of each of its candidates, and
grants the first two eligible candidates in the order ``r``, ``r+1``, up to
7, then 0 to ``r-1``, where ``r`` is bits ``[2:0]`` of the rotation. A
candidate is eligible when all of these hold:

* its head addresses the pool's partition;
* fewer than two requests for its bank are ahead of it in its pool;
* its bank has more credits than the requests for that bank ahead of it in
  its pool, plus, when the other pool goes first, the heads of the other
  pool's candidates that address that bank, whether granted or not, counted
  up to two.

Pool ``l`` goes first when bit 3 of the rotation is ``l``. The rotation is 0
after a core reset and advances by one at every edge, so a grant at edge
``k`` after ``rst_n`` rises uses rotation ``(k - 3) mod 16``. For example, a
grant at edge 12 uses rotation 9: candidate 1 leads, and pool 1 goes first.

A request that enters an empty spine buffer at E5 can be granted at E6, and
the next request of a stream can be granted at the edge after the one before
it. Each bank has ``QUEUE_DEPTH`` (16) credits in the spine. A grant takes
one at its edge. The credit counts again for grants from two edges after its
entry is issued, or from three edges after binning when the range gate or the
bin limit drops the request or the merge absorbs it.

Frame end
~~~~~~~~~

``lane_frame_end`` marks the end of a frame. Events accepted at or before the
marker's edge belong to the ending frame. In every cycle after that edge,
``lane_ready`` is low until the drain of that frame ends. The drain starts no
earlier than DRAIN_DELAY.DELAY edges after the marker's edge, and never
before every lane FIFO, request buffer, bank queue and bank pipeline is empty.

The sequencer sees the block empty two edges late. STATUS.DRAIN_WAITED is
therefore set when the block was still not empty two edges before the delay
ran out, that is Z > M + DELAY - 2 (Z > M for DELAY below 2), where Z is the
edge from which the block is empty (see "Drain start"). The delay runs out at
the first edge at which the DELAY then in force has passed, so a later write
of DELAY does not change the decision. After a core reset the clearing
counts as not empty until edge 520 after the rise.

At drain start the frame number advances, and if CTRL.ALT_EN is set the map
phase toggles. Every event of the ending frame has been looked up by then,
so each frame is counted in one phase.

Drain start
~~~~~~~~~~~

The block is empty from the edge after its last count update is written. A
request that is dropped at binning leaves it three edges after its binning,
and an event with no destination leaves the block at E5. Call the edge from
which the block is empty Z. After a marker at edge M, the drain starts at the
first edge S at which all of these hold:

* ``S >= M + DELAY`` and ``S >= M + 10``, with DELAY from DRAIN_DELAY;
* ``S >= Z + 10``, which covers the idle flags' registers and eight idle
  samples;
* no drain runs, and the clearing after a core reset has ended.

``m_axis_tvalid`` rises at S + 6 with the frame's first beat. A marker that
was held counts as taken at T - 1, where T is the edge at which the drain
before it ends (see "Drain"). For example, with DELAY at 0, a single
event counted at E13 just before its marker starts the drain at E24, and its
first beat is offered at E30. Without contention every event taken by M is
counted by M + 14, so a DELAY of 25 or more starts the drain exactly at
M + DELAY when no drain runs.

Drain
~~~~~

A drain sends 2,048 beats: partition 0 to 3, and within each, bank address 0
to 511. The beat of partition ``p`` and address ``a = {k[2:0], j[5:0]}`` is:

==========================  =======================================================
``m_axis_tdata`` bits       Content
==========================  =======================================================
``[15:0]``                  bin ``2j`` of macro-pixel ``16p + 2k``
``[31:16]``                 bin ``2j+1`` of macro-pixel ``16p + 2k``
``[47:32]``                 bin ``2j`` of macro-pixel ``16p + 2k + 1``
``[63:48]``                 bin ``2j+1`` of macro-pixel ``16p + 2k + 1``
==========================  =======================================================

The beats are numbered 0 to 2047 in this order, so beat ``512p + a`` holds
address ``a`` of partition ``p``. ``m_axis_tuser`` carries the frame number
and the map phase that the drained frame was counted with, the same on every
beat of the frame. Every word is cleared as it is drained, so the next frame
starts from zero. ``m_axis_tready`` can stall the stream at any beat for any
time. The drain ends when beat 2047 is taken, at edge T. Unless another
marker is pending, ``lane_ready`` rises at T + 1 on every lane, since no event
is taken during a drain.

``m_axis_tlast`` is high on beat 2047. In revision 2 the drain takes a copy of
DRAIN_DELAY.PAIR_LAST at its start edge S and keeps it to its end. With the
copy set, ``m_axis_tlast`` is also high on beats 63, 127 and so on up to 2047
(every beat whose number modulo 64 is 63). The frame then goes out as 32
packets of 64 beats, each holding macro-pixels ``16p + 2k`` and
``16p + 2k + 1`` whole. With the copy clear, ``m_axis_tlast`` is high on beat
2047 only, as in revision 1. A write of PAIR_LAST during a drain shows in the
register at once and changes the framing from the next drain start (see
"Where requests meet"). PAIR_LAST changes nothing else: ``m_axis_tuser``, the
beat order and the clearing are the same either way, and a drain ends only
when beat 2047 is taken.

Where requests meet
-------------------

Edges are counted as in "Clocks and conventions", with A0 the last beat of
the register access named in the case.

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Both destinations of one event in one  Both are counted. They are merged into one
bank and one word                      update in the partition.
Several updates of one word in one     Merged and added together.
cycle
Updates of one word in consecutive     Each is added to the result of the one
cycles                                 before (forwarding), none is lost.
Requests of several lanes for one      Granted two a cycle in the rotating order
pool of slots                          of "Crossbar allocation". The others wait
                                       in their spine buffers.
MAP write against a lookup of the      The word is written at A0 + 5. A lookup
same word                              at A0 + 4 or earlier reads the old word.
                                       A lookup of that word due at A0 + 5 is
                                       held for one cycle and reads the new
                                       word, like every later one.
MAP write against a lookup of another  Both proceed.
word
MAP read against a lookup, or GROUP    Both proceed. A MAP read uses the second
read against binning                   port of the map SRAM and a GROUP read a
                                       read port of its own, so no lookup or
                                       binning waits, and the read is answered
                                       after the time in "Register access"
                                       with the word last written.
GROUP write during traffic             Requests binned at A0 + 5 or earlier use
                                       the old word, later ones the new word.
GROUP or MAP write during a drain      Applies to the next frame. The drain does
                                       not read them.
CTRL.PHASE write during traffic        Requests that leave the lookup register
                                       from A0 + 6 on use the written phase,
                                       earlier ones the old phase. Without
                                       stalls these are the events transferred
                                       from A0 + 2 on.
CTRL write at a drain start with       The sequencer takes the written PHASE at
ALT_EN set                             A0 + 4. A drain that starts at A0 + 4
                                       does not toggle it, one that starts
                                       earlier toggles first, and one that
                                       starts later toggles the written value.
                                       The frame carries the phase in force
                                       before its drain start.
DRAIN_DELAY write while a drain        The new DELAY applies from A0 + 3. If
waits                                  the marker is already that many edges
                                       old, the drain starts at A0 + 4.
DRAIN_DELAY write at a drain start     PAIR_LAST is written at A0 + 3, and a
(revision 2)                           drain copies it at its start edge S. The
                                       drain is framed with the written value
                                       for A0 of S - 4 or earlier, and with the
                                       old value for A0 of S - 3 or later, in
                                       which case the written value applies
                                       from the next drain start. A write that
                                       lets a waiting drain start at A0 + 4
                                       (row above) frames that drain with the
                                       written value.
STATUS write of 1 against a new        The bit is cleared at A0 + 3 and an event
DRAIN_WAITED or OVERRUN event          at that same edge wins. OVERRUN stays set
                                       for a marker dropped at A0 + 1 or later,
                                       and is cleared for one dropped at A0.
                                       DRAIN_WAITED is set at S + 1 of a drain
                                       that sets it, so it stays set for A0 of
                                       S - 2 or earlier and is cleared for
                                       S - 1 or later.
Register access during a drain         Answered as usual. STATUS, FRAME and
                                       CTRL show the running drain.
Register access during the clearing    Waits with AWREADY and ARREADY low until
after a core reset                     the core side opens, and is then carried
                                       out. A write whose address is already
                                       held takes its data beat at once and is
                                       answered with SLVERR without effect
                                       (see "Resets").
Write and read offered at one edge     Both are taken. The write is carried out
                                       and answered first, and the read sees the
                                       written word.
Read offered with only one beat of a   A read taken at the edge of the first
write, or after it                     write beat is held until the write has
                                       been answered. A read offered later is
                                       not taken until the write has been
                                       answered, since ARREADY needs an idle
                                       slave. Either way the read sees the
                                       written word.
Marker during a drain or before its    Held, one deep, and starts the next drain
drain starts                           when the current one ends (see "Drain
                                       start"). That frame holds no events,
                                       since the lanes stay closed, so it
                                       drains as zeros.
A marker while one is already held     Dropped, and STATUS.OVERRUN is set. A
                                       marker at T - 1 or later, where T is the
                                       edge at which the running drain ends, is
                                       held instead, because that drain has
                                       ended for the sequencer. One at T - 2 is
                                       dropped.
Marker in the same cycle as lane       The events transferred at the marker's
transfers                              edge belong to the ending frame.
``m_axis_tready`` held low through     The drain waits without limit and its
a drain                                beat does not change. ``lane_ready``
                                       stays low, and markers are held or
                                       dropped as above.
Reset in a register access, or a       See "Resets".
marker around a core reset
=====================================  ==========================================

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The clock divider that makes ``axil_clk`` stops
only while both resets are asserted, so a reset of either domain alone leaves
``axil_clk`` running. Map words keep their contents through every reset. No
lane or stream port takes a transfer while the logic behind it is in reset,
and under ``rst_n`` alone the AXI4-Lite slave answers every access that it
takes.

=====================  ============================================================
Reset                  Effect
=====================  ============================================================
``rst_n`` alone        Clears every lane register, credit, buffer, queue and bank
                       pipeline, the drain and the frame sequencer, CTRL,
                       STATUS, DRAIN_DELAY, FRAME and every GROUP register. A
                       drain in progress is abandoned before beat 2047 is
                       taken. In revision 2, PAIR_LAST and the drain's copy of
                       it are cleared to 0. After the release the banks are
                       cleared (512 cycles, STATUS.CLEARING), then the block
                       waits for its idle samples, and the lanes and the core
                       side open.
``axil_rst_n`` alone   Ends the AXI4-Lite transfers in flight. No
                       configuration, count or drain changes, so PAIR_LAST and
                       the drain's copy of it keep their values.
Both                   Both effects. ``axil_clk`` stops 2 ``clk`` cycles after
                       both are asserted and runs again 3 to 5 ``clk`` cycles
                       after the first of them is released. With edge a
                       counted from the later fall, ``axil_phase`` still
                       toggles at edges a and a + 1 and is low from edge
                       a + 2. It rises again at edge 5 after ``rst_n`` rises
                       or at edge 3 after ``axil_rst_n`` rises, whichever
                       comes first.
=====================  ============================================================

The handshake outputs in each cycle around a reset are these. Edge a is the
first ``clk`` edge after the pin falls, and edge 1 the first after it rises.
Under both resets each output follows both columns, so it is low whenever
either holds it low, and rises at the later of the two edges.

=====================  ===================================  ===================================
Output                 ``rst_n``                            ``axil_rst_n``
=====================  ===================================  ===================================
``lane_ready``         Low from the fall. Low through edge  Not affected.
                       529 after the rise, and high on
                       every lane from edge 530 unless a
                       marker was taken meanwhile.
``m_axis_tvalid``      Low from the fall, until the first   Not affected.
                       beat of a later drain.
``s_axil_awready``,    Low from the first ``axil_clk``      Low from the fall. The core side
``s_axil_arready``     edge after edge a. The core side     closes meanwhile and opens again
                       closes at edge a and opens again at  for the fourth ``axil_clk`` edge
                       edge 530 after the rise, or at edge  after the rise, at which they rise
                       M + 11 when a marker that starts a   if the slave is idle.
                       frame is taken at an edge M from
                       520 to 527 after the rise, so they
                       rise at the first ``axil_clk`` edge
                       after that edge if the slave is
                       idle, else as the rules of
                       "Register access" give.
``s_axil_wready``      Follows the rules of "Register       Low from the fall. Rises with
                       access". While a write address is    AWREADY.
                       held it stays high, else it falls
                       at the first ``axil_clk`` edge
                       after edge a.
``s_axil_bvalid``,     Not cleared. An access in flight is  Low from the fall. Any answer not
``s_axil_rvalid``      answered as given below.             yet taken is lost.
=====================  ===================================  ===================================

An access that started before the reset is met by it in a known cycle. With
k the number of edges from the access's start (see "Clocks and conventions")
to the edge after which the pin falls, the outcome is:

=====================  ============================================================
Reset                  Outcome of an access started before the reset
=====================  ============================================================
``rst_n``              Answered OKAY if the core side had raised its answer, that
                       is for k of at least 4 (ID to FRAME and unmapped
                       addresses), 7 (GROUP accesses, MAP writes) or 9 (MAP
                       reads), and otherwise with SLVERR and read data 0,
                       raised at the first ``axil_clk`` edge after both edge a
                       and the start. A MAP write is carried out for k of 5 or
                       more. GROUP and the control registers are reset in any
                       case.
``axil_rst_n``         A write is carried out for k of 2 or more, a read has no
                       effect. The answer is lost unless it was taken before
                       the fall.
Both                   A MAP write is carried out only when both rules carry it
                       out. The answer is lost unless it was taken before the
                       fall of ``axil_rst_n``.
=====================  ============================================================

An access that starts from edge a up to edge 528 after the rise (M + 9 after
a marker of the kind above) is answered with SLVERR and read data 0 at the
first ``axil_clk`` edge after its start, and has no effect. This covers an
address taken up to the first ``axil_clk`` edge after edge a, the last edge at
which AWREADY or ARREADY can still be high, the data beat of a write whose
address is already held, which WREADY takes while the core side is closed, and
a read that waited behind the answer of a write. An access that starts later
is carried out as usual, and its data beat can be taken during the reset while
its address waits.
Beats already taken when ``axil_rst_n`` falls are dropped, and the master
offers the access again.

A marker is ignored while ``rst_n`` is low and at edges 1 and 2 after it
rises. A marker taken during the clearing starts a frame of zeros, whose
drain starts at edge 530 after the rise, or later as "Drain start" gives.
The same holds under both resets, whether ``axil_rst_n`` rises with
``rst_n`` or one edge later.

``axil_phase`` comes from the divider, which has no asynchronous reset and is
held through its synchronizers, so it is defined from the third ``clk`` edge
after both resets are asserted, and unknown before that.

Minimum reset lengths: ``rst_n`` low for at least 4 ``clk`` cycles and
``axil_rst_n`` low for at least 4 ``axil_clk`` cycles (8 ``clk`` cycles).
These cover the two-stage synchronizers and the copies of each reset that the
other domain takes on ``clk`` before the crossing flops are cleared. Shorter
pulses are not allowed. After any reset the master finds the ``axil_clk``
edges again from ``axil_phase``.

Crossings between ``mps_axil`` and ``mps_regs`` are synchronous, so they have
no synchronizers. No flop whose output crosses between the two is cleared
asynchronously, because the bits of a word would then clear at slightly
different times around a capturing edge and could be taken as a mixed value.
Those flops are cleared synchronously, one cycle after the receiving side
has stopped taking requests or answers. Only the port handshake flops clear
at once.

Scan
----

There are eight scan chains. Chain ``c`` runs from ``scan_in[c]`` through
chain ``c mod 2`` of partition ``c / 2`` and then through a share of the
top-level flip-flops to ``scan_out[c]``. Every flip-flop shifts on the rising
edge of ``clk``. With ``test_mode`` high the ``axil_clk`` gate is open and the
reset synchronizers are bypassed, so both resets come straight from their
pins. ``scan_en`` and ``test_mode`` are not registered at either level: they
are buffered nets, so every flip-flop of both levels captures on the same
edge.

Partition ports
---------------

``mps_part`` holds two lanes, their map SRAMs, the binners, the merge and the
two bank SRAMs of macro-pixels ``16p`` to ``16p+15``. Every input is
registered inside the partition and every output comes from a flip-flop. In
this section lane, stream and slot numbers are local to the partition, and
``mp`` is the local macro-pixel ``m[3:0]``.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``clk``                in     1      Core clock.
``rst_n``              in     1      Core reset from the spine, synchronized again.
``lane_valid``         in     2      Event for lane FIFO ``l``, sent only against a
                                     credit.
``lane_pixel``         in     18     ``[9l+8:9l]``.
``lane_time``          in     24     ``[12l+11:12l]``.
``lane_credit``        out    2      One-cycle pulse: an entry left lane FIFO ``l``.
``req_valid``          out    4      Request on stream ``s = 2l + d`` (lane ``l``,
                                     destination ``d``), sent only against a credit.
``req_data``           out    80     ``[20s+19:20s]`` = ``{time[11:0],
                                     weight[1:0], macro_pixel[5:0]}``.
``req_credit``         in     4      One-cycle pulse: one credit back to stream
                                     ``s`` (its spine buffer entry left).
``slot_valid``         in     4      Granted request on slot ``k``.
``slot_data``          in     72     ``[18k+17:18k]`` = ``{time[11:0],
                                     weight[1:0], mp[3:0]}``.
``credit_return``      out    6      ``{bank1[2:0], bank0[2:0]}``: bank credits
                                     returned in this cycle, 0 to 5 each.
``drain_read``         in     1      Read and clear both banks at ``drain_addr``.
``drain_addr``         in     9      Bank word address.
``drain_valid``        out    1      Data of one drain read.
``drain_data``         out    64     ``{bank 1 word, bank 0 word}``.
``drain_idle``         out    1      No event, request, slot, queue entry, bank
                                     update or clearing is in the partition.
``cfg_valid``          in     1      One-cycle access request.
``cfg_write``          in     1
``cfg_addr``           in     11     ``0x000 + w`` map word ``w`` of lane 0,
                                     ``0x200 + w`` of lane 1, ``0x400 + mp``
                                     GROUP of local macro-pixel ``mp``.
``cfg_wdata``          in     32
``cfg_phase``          in     1      Map phase for lookups.
``cfg_done``           out    1      One-cycle pulse: the access has completed.
``cfg_rdata``          out    32     Read data, valid with ``cfg_done``.
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     2
``scan_out``           out    2
=====================  =====  =====  ==============================================

Credits: the spine holds 8 credits for each lane FIFO, the partition 4 for
each request stream (the depth of the spine buffer), and the spine
``QUEUE_DEPTH`` for each bank. A bank credit comes back when its entry leaves
the bank queue, or at once when the range gate or the bin limit drops the
request or the merge absorbs it into another. A drain read of a partition is
issued only while that partition's banks have no queued work, which the
frame sequencer guarantees. ``cfg_valid`` is sent only when the previous access
to the same partition has completed.

After its reset the partition clears both bank SRAMs, one word of each per
cycle, and reports ``drain_idle`` only once that is done.

Latencies seen at the partition's ports, counted in ``clk`` edges from the
edge at which the input is taken at the port:

==================================  ========  ====================================
From                                Edges     To
==================================  ========  ====================================
``drain_read``                      3         ``drain_valid`` and ``drain_data``
``cfg_valid``, write or GROUP read  2         ``cfg_done``
``cfg_valid``, map read             4         ``cfg_done`` with ``cfg_rdata``
Any input that ends work            2         ``drain_idle`` high
``slot_valid``                      2         bank queue write
==================================  ========  ====================================

An access to ``cfg_addr`` ``0x410`` to ``0x7ff`` has no effect and completes
with read data 0. ``drain_idle`` does not count the partition's own drain
reads, so it stays high during a drain.
