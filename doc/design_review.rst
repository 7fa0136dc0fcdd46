Design review
=============

Concrete cases were worked through the architecture, and its budgets were
recomputed, before any RTL was written (R1 to R8) and again on the
specification (S1 to S4). Each finding below was shown by a failing case. The table gives the fix that the design carries and the test or
run that covers it. A finding stays in this table after it is fixed, so that
its test is kept.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Request skid buffers of 2 entries on a 4-cycle credit loop allow 0.5
       requests a cycle a stream, so 8 lanes carry at most 4.0 events a cycle,
       and 3.2 with a split allocator, below the 3.5 target. A bank loop of 6
       to 8 cycles keeps 5 to 7 credits in flight, so QUEUE_DEPTH 8 leaves
       almost no room to queue.
     - serious
     - Skid buffers of 4 entries. Every credit loop's length is stated beside
       its depth. A split allocator must subtract the grants in flight.
       QUEUE_DEPTH starts at 16 and goes below 12 only with a workload run that
       shows the rate.
     - Bench run ``test=workload`` (figure ``sustained_events_per_kcycle``,
       goal 3500). RTL assertions in every run: no credit counter underflows,
       no queue or skid buffer overflows.
   * - R2
     - The map phase toggled at the frame-end marker. At saturation every lane
       FIFO is full then, so 50 to 80 events of the ending frame were looked
       up in the other phase while ``m_axis_tuser`` named one phase.
     - serious
     - The phase and the frame number advance at drain start, when every FIFO
       and pipeline is empty. ``m_axis_tuser`` carries the phase that the
       frame was counted with.
     - Bench run ``test=frames``: a marker with every lane FIFO full and
       alternation on, checked against the reference model frame by frame.
   * - R3
     - A map write that met a lookup waited one cycle and then wrote while a
       back-to-back lookup of the same word read it. The SRAM has no collision
       handling and the kit's model returns the old word, so simulation hides
       the fault.
     - serious
     - After its one-cycle wait the write has priority and the lane holds its
       FIFO head for that cycle. Every write completes within two cycles. The
       SRAM wrapper asserts that port A never reads the word that port B
       writes at the same edge.
     - Bench run ``test=map_rewrite``: one pixel on every cycle of a lane while
       its map word is rewritten. The wrapper assertion runs in every run.
   * - R4
     - ``axil_clk`` is made inside the block and its phase depends on where
       the reset synchronizer releases. An outside master in the wrong phase
       misses every AXI4-Lite budget, and a testbench cannot tell when to drop
       AWVALID.
     - serious
     - Output ``axil_phase``, a core-clock flop, high in each core cycle that
       ends on an ``axil_clk`` rising edge, budgeted at 3.4 ns output delay.
     - The bench's AXI4-Lite agent takes its timing only from ``axil_phase``.
       Reset runs release in both phases. Sign-off timing of the ``s_axil_*``
       and ``axil_phase`` ports.
   * - R5
     - A core reset during an AXI read lost the core-side request, so RVALID
       never rose. An AXI reset alone followed by a new read let the old
       access's answer be taken as the new one's.
     - serious
     - Each core-side access carries a tag that comes back with its answer,
       and stale answers are dropped. After its own reset the AXI side holds
       AWREADY and ARREADY low until the core side is idle. While the core is
       in reset or clearing, an accepted access is answered with SLVERR.
       BVALID and RVALID are cleared only by ``axil_rst_n``.
     - Bench runs ``test=core_reset``, ``test=axil_reset`` and
       ``test=both_resets``: each reset alone and both together in each cycle
       of a read and a write, at the minimum length, then an access in the
       first cycle after the reset ends, with releases in both divider
       phases.
   * - R6
     - The 30 um channel between the south partitions was to carry about 140
       AXI4-Lite and scan nets over 1,130 um. It has about 83 usable tracks,
       and a plain channel has no rows for the port registers.
     - serious
     - The pins spread over about 400 um of the south edge and climb to the
       spine on TopMetal1 over the south partitions, between their straps. The
       partition abstract blocks TopMetal1 only under its straps and pins.
       The first registers sit in the spine.
     - Top-level global route with no overflow. The floorplan check holds
       the pin sides and the abstract's TopMetal1 obstructions on the placed
       top and on the changed top in ``make signoff``, which fails on either.
       CI runs it on the placed partition only, since the top needs the
       routed partition first.
   * - R7
     - A 225 um spine has about 722 usable horizontal tracks on Metal3 and
       Metal5. About 670 long nets cross its middle, 93% of them, so the top
       would overflow once the partitions are hardened.
     - serious
     - Spine height from its track count, about 300 um. Die about 3,280 x
       2,525 um, partitions about 1,605 x 1,090 um.
     - Top-level global route congestion along the spine. The spine's track
       budget is derived in the specification.
   * - R8
     - SRAM clock pins planned 0.3 ns early took half the 0.6 ns skew limit.
       SRAM input hold (1.0 to 1.4 ns at the slow corner) was understated.
     - serious
     - SRAM clock pins balanced with their registers (at most 0.1 ns early),
       clock slew there under 0.2 ns, SRAM input hold paid with buffers inside
       the 10% cap.
     - Flat insertion-delay and skew script on the routed design at every
       corner. Hold-buffer area script at each level.

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An AXI reset that falls just before the core edge that captures an AXI
       write clears the crossing flops at slightly different times, so the
       core could take valid with some address or data bits already cleared,
       and write a mixed value into a register or map word. RTL simulation
       clears every bit at once and hides it.
     - serious
     - No flop whose output crosses between ``mps_axil`` and ``mps_regs`` is
       cleared asynchronously. Such flops are cleared synchronously after the
       receiving side has stopped taking requests, from a synchronized copy of
       the other domain's reset. Only the port handshake flops clear at once.
     - Interface specification, section Resets. ``make
       check-crossing-resets`` traces every port between the two units in
       the synthesized top back to its flops and fails on one whose
       RESET_B is not tied high (in CI, with a self-test on a bad netlist).
   * - S2
     - The skew budget gave 0.35 ns of spread to "a level", but flat skew adds
       the spread of both levels. Top spread 0.35 ns and partition spread
       0.35 ns give 0.70 ns, over the 0.6 ns limit, while each level meets its
       own budget.
     - serious
     - The 0.35 ns is split: 0.20 ns inside a partition and 0.15 ns at the
       top, with 0.15 ns of abstract error and 0.10 ns of margin.
     - Each level's clock tree report against its share. The flat skew script
       after routing.
   * - S3
     - With ``scan_en`` registered in the spine and again in each partition,
       the top captures one edge before the partitions, and a bit shifted from
       the top into a partition chain on that edge is lost.
     - serious
     - ``scan_en`` and ``test_mode`` are never registered at either level.
       They are buffered nets, so every flop captures on one edge.
     - The RTL of both levels takes them as plain inputs, and the flow
       buffers them without registers. ``make scan-sim`` runs a
       shift-capture-shift simulation of the placed top with its four
       partitions and compares a one-clock ``scan_en`` pulse at the port with
       forcing every flop's own enable (run 008). Its self-test, with one
       partition flop behind a registered ``scan_en``, fails.
   * - S4
     - With range low 0, range high 4095 and bin shift 0 the bin of time 200
       is 200, but only 128 bins exist. Truncation would count it in bin 72,
       a false peak.
     - moderate
     - The bin is ``(time - low) >> shift``, range high is inclusive, and an
       event whose bin exceeds 127 is dropped.
     - Bench run ``test=binning``: a gate wider than 128 bins, range edges,
       bins 0 and 127.

Findings on the clock gating change
-----------------------------------

The clock gates of release 1.1 (design plan, Clock gating) changed the
architecture, so they were reviewed the same way, on the requirements, the
interface specification, the plan and the change alone (G1 to G7). The
review also compared port traces of the RTL before and after the change in
16 random Verilator runs with register access in traffic, three drains and
each reset in mid-traffic, and found them identical cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate and its leaf buffers take 0.49 to 0.61 ns at the slow corner,
       against about 0.30 ns for the two buffer levels of a free branch. Left
       as planned, gated branches end 0.19 to 0.31 ns late, over the top's
       0.15 ns share, and a free flop that feeds a gated flop with no logic
       between misses hold at the fast corner by 0.067 ns.
     - moderate
     - The plan derives the gate stage from the Liberty. The tree builder
       places the gates a level higher, the clock trim descends through
       the gates, and early registers on branch nets are split off at 0.15 ns
       instead of 0.25 ns. The flow repairs hold at both corners.
     - Run 022: partition spread 0.153 ns at the slow corner after the tree
       (0.264 ns before the split margin changed). Run 024: flat hold at the
       fast corner +0.020 ns, but a flat spread of 0.630 ns at the slow
       corner, over 0.6 ns, set by the spine's early gated slot registers.
       Run 025: the gated branches' extracted wires are read in the repair
       stage and the views, and the top's repair stage balances its chains
       on them; flat spread 0.584 ns at the slow corner, within 0.6 ns. The
       shares of the plan are not met once routed: the partition's own
       registers spread over 0.476 ns and the spine's over 0.440 ns.
   * - G2
     - The plan's 85 mW of clock power did not fit beside the SRAM energy
       that the workload's steady rates give (about 85 mW), inside 154.45 mW.
     - moderate
     - The split is sign-off's own instance power (run 021): flops 61.0 mW
       measured, of which 52.8 mW in clock pins as an estimate, SRAMs
       39.2 mW measured. The workload reaches full traffic only in its last
       fifth, so steady rates overstate the SRAM energy. The plan now gives
       the saving as a range and leaves the decision to the power run.
     - The power check of the release 1.1 sign-off run, split again by
       ``make power-breakdown``.
   * - G3
     - The plan gave 1,088 gated flops a partition, but its table gives
       1,312, so 7,328 of the block's 11,932 flops are gated (61%).
     - minor
     - Counts corrected.
     - Cell-usage report of release 1.1.
   * - G4
     - The plan named only the queue and stream FIFO enables as long. The
       lane FIFO's enable is as deep (19 cells) and had the least slack in an
       unplaced run (1.17 ns). ``m_axis_tready`` keeps about 4.0 ns inside,
       not 4.85 ns.
     - minor
     - Plan text corrected.
     - Setup of the gates' ``GATE`` pins at the slow corner in every
       sign-off timing run, and the gating-check lines of run 022.
   * - G5
     - The map SRAMs held ``B_WEN`` high after a configuration write, and the
       SRAM's Liberty charges 0.54 pJ for each idle edge with ``B_WEN`` high
       (about 0.5 mW for the 8 maps).
     - minor
     - The wrapper drives ``B_WEN`` with ``b_enable & b_write``.
     - Bench (unchanged, 12 runs pass) and the release 1.1 power run.
   * - G6
     - Tying a slot gate's enable to 1 gives back release 1.0's loading,
       which is identical at every port, so such a mutant survives every
       port test.
     - minor
     - None in the design. Such a survivor is listed as one that only a
       check of power could catch, since the bench is locked.
     - Sign-off mutants (the README lists survivors).
   * - G7
     - The plan's diff re-spaced a table header with no content change.
     - minor
     - Hunk dropped.
     - This diff.

Cases worked through for the gating change without a fault: each reset
alone and both in mid-traffic with an access right after (every enable comes
from a flop that the reset clears, and the GROUP registers keep their
asynchronous reset), a gate glitch at reset, a GROUP write in the cycle of a
lookup of that group (34 cases, the lookup sees the old value as before), a
write and a read of one FIFO, queue, skid or stream entry (unreachable under
the credits), a MAP write against a lookup of the same word, every reader of
the slot registers (each is qualified by ``slot_valid_q``), four-state
start-up, scan shift and capture with ``test_mode`` as test enable, partition
ports against gate enables (none reaches a gate), hold at the gate at the
fast corner, gated against free branches across corners, the insertion cap,
the bank SRAM clock pins, glitches on ``GCLK`` in operation, equivalence and
the cell model in simulation.

Findings on design revision 2
-----------------------------

Design revision 2 (the ``PAIR_LAST`` framing and the new ID, made on release
1.2's routed top with spare cells) changed the architecture, so it was
reviewed on the requirements, the plan and the built project, looking for
places where the change cannot be made with metal alone or breaks function,
timing or sign-off (E1 to E6).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the RTL, model and bench changed in place, ``make signoff`` lays
       out a new top from the changed RTL, and the own checks judge that
       layout instead of the metal-only one. A ``[frozen]`` table in
       ``mps_top.toml`` would also end release 1.2's own sign-off.
     - serious
     - Revision 2's RTL, model and bench edits are the patch
       ``eco/revision2.patch``, applied to a copy that is synthesized only
       as the equivalence reference. The change is a stage on the routed
       top with its own configuration, ``signoff/mps_top_eco.toml``. Since
       release 1.5 the checkout's RTL is revision 1's mended RTL, and the
       base layers' RTL is ``eco/base.patch`` (M2).
     - ``make signoff`` from a clean clone gives ``SIGNOFF PASS`` for
       ``mps_part``, ``mps_top`` and ``mps_top_eco``, with the own checks on
       the changed layout too (runs 032 and 033).
   * - E2
     - With ``PAIR_LAST`` in CTRL, a driver that reads CTRL with ALT_EN set
       and writes it back with the new bit also writes PHASE at A0 + 4. A
       drain start between the read and A0 + 4 loses the toggle, so two
       frames are counted on one grid.
     - serious
     - ``PAIR_LAST`` is bit 16 of DRAIN_DELAY, whose write has no effect on
       a running frame.
     - Bench run ``stream``: a DRAIN_DELAY write setting ``PAIR_LAST`` that
       lands at S - 1, S and S + 1 of a drain start with ALT_EN set, six
       frames checked against the model with their phase.
   * - E3
     - A spare flop clocked from the nearest leaf can be a ninth load on a
       full leaf (fanout limit 8), add 50 to 95 ps of clock slew, or sit on
       a gated leaf that clocks it only when its group loads. The reset tap
       meets the same fanout limit.
     - minor
     - Taps are chosen by measurement before routing: an ungated leaf of
       ``clk`` with at most 7 sinks, else a spare buffer on a branch net,
       and a core reset net with fanout room. The integration notes list
       the taps.
     - Sign-off's electrical and clock checks on ``mps_top_eco`` and the
       flat clock check on the changed layout.
   * - E4
     - Every switching port has its own buffer. A new gate driving the
       ``m_axis_tlast`` port net removes it, and keeping it conflicts with
       "at most one gate after the register".
     - minor
     - The new OR gate drives the existing port buffer's input, from two
       registers.
     - Sign-off's electrical and port timing checks on ``mps_top_eco``.
   * - E5
     - The partition's bench is built from the top's RTL and bench, so an
       in-place change moves its recorded figures and its release run fails.
     - minor
     - Follows from E1. The partition keeps release 1.2's layout. Its
       bench is built from the checkout's top RTL and bench, which changed
       in release 1.5 in the AXI4-Lite slave and its tests only, and its
       recorded figures stayed the same (run 037).
     - ``SIGNOFF PASS`` for ``mps_part`` with the release bars in the same
       run.
   * - E6
     - "Behaves as release 1.2 at every port" is false for ID and register
       read data. T, defined as the edge at which the last beat is taken,
       becomes ambiguous with 32 last beats. The spare lists would still
       list used spares as free.
     - minor
     - The exceptions are named, T is the edge at which beat 2047 is taken,
       and the spare lists and the cell-usage report mark the used spares
       and count what is left.
     - Bench run ``stream`` (``lane_ready`` and a held marker's drain after
       a 32-packet frame), and the spare list and cell-usage report of the
       changed top.

Release 1.5 mends revision 1's AXI4-Lite port under a core reset in
``rtl/`` and makes revision 1's layout, like revision 2's, a metal-only
change of release 1.2's base layers, after a new layout from the mended RTL
missed setup (run 036). That changed how the top is built, so it was
reviewed on the requirements, the plan and the built project (M1 to M4).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The base netlist comes from ``rtl/`` with ``eco/base.patch``. A
       comment added to ``rtl/mps_regs.sv`` still lets the patch apply,
       shifts the netlist's source lines, and rebuilds every top stage.
       Both ``[frozen]`` tables start from the rebuilt routed top, so a new
       layout passes as a metal-only change of release 1.2's base layers.
     - serious
     - ``eco/base.sha256`` holds the digest of release 1.2's top netlist,
       and ``make synth-top`` stops, with no netlist written, when the base
       netlist differs from it.
     - ``make synth-top`` with a comment added to ``rtl/mps_regs.sv``
       stops (run 037).
   * - M2
     - The requirements and the design plan keep the frozen design's RTL in
       the checkout for a metal-only change. With revision 1 mended in
       ``rtl/``, release 1.2's RTL is left only as a patch, and no target
       builds release 1.2's final top on its own.
     - serious
     - The offered revision 1 must carry the mended RTL, and the new layout
       did not close, so the design plan (Base layers) states the
       exception and its reason. The base layers are still built from
       committed files and checked by M1, and both changed tops are signed
       off against them.
     - ``make signoff``: ``frozen`` passes for ``mps_top`` and
       ``mps_top_eco`` from ``build/top/route/13_fill.odb`` (run 037).
   * - M3
     - Revision 1's change routes 2 nets again and runs the metal-only
       antenna repair, but the strict antenna deck runs only on revision 2's
       merged GDS. Sign-off's antenna check uses the kit's deck.
     - serious
     - ``make antenna-strict-top`` runs the strict deck on revision 1's
       merged GDS, and ``make signoff`` runs it.
     - ``make signoff`` (run 037).
   * - M4
     - The top's floorplan check reads the placed base and revision 2's
       final database, not revision 1's, whose pins and abstract are the
       ones handed off. Several documents still said that the checkout
       keeps release 1.2's sources, or that revision 2 starts from revision
       1's top.
     - minor
     - ``make check-floorplan-final`` reads revision 1's final database,
       and ``make signoff`` runs it. The README, the integration notes,
       the design plan and E1 and E5 say how the top is built now.
     - ``make signoff`` (run 037).

Cases worked through for revision 1's change without a fault: the base
netlist built from a clean clone with an empty HOME (byte-identical to
release 1.2's), the digests of every layout stage, CI's order of targets,
the files that sign-off and the own checks read for each revision, the
locked limits and an empty pending list.

Cases worked through for revision 2 without a fault: a stall on beat 63,
core and AXI4-Lite resets in mid-drain, a held marker's drain after a
32-packet frame with a separate register for beat 2047, the spare mix and
distances, the ID change as edits to two read-data cones, the
``m_axis_tlast`` output budget, the flat spread, the ``[frozen]`` keep and
layer lists, equivalence with spare flops, and the scan checks.

Cases found sound
-----------------

Bank forwarding for writes to one word 0, 1 and 2 cycles apart with read
suppression, merging within a cycle and both destinations in one bank,
saturation with merged increments of up to 12, the drain arithmetic (2,048
beats, clear two cycles after each read, stalls at any beat), the lane credit
loop, the 16-cycle latency, the SRAM read path, the port budgets with the first
register at the pin, partition area at 52%, the approved cell list, the IR
drop split and the SDC structure of the generated clock were worked through
and showed no fault.
