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
     - Top-level global route with no overflow. The floorplan check in CI
       holds the pin sides and the abstract's TopMetal1 obstructions.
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
