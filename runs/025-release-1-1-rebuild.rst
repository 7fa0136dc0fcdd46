Run 025: release 1.1 rebuilt with the flat clock balance and the antenna values
==============================================================================

Run 024 left one own step failing on the candidate of runs 023 and 024: the
flat clock spread at the slow corner, 0.630 ns against 0.6 ns. This run
built both levels again from a clean clone with an empty build folder, with
these changes to the flow:

* The repair stage gives the tree's own nets and buffers plain names
  (``af55b44``). The tree builder names a gated branch's nets after the
  gate's net and keeps the escape of its slash
  (``clknet_0_u_xbar\/g_slot\[9\].slot_clk``). Read back from SPEF with the
  divider that flat names need, those names found no net, so the repair
  stage and the partition's views left 1,136 nets and cells at the top and
  708 in the partition without their extracted wires. The candidate's
  partition view gave 1.741 ns for its longest clock path, where the flat
  check put the latest GROUP register about 1.88 ns behind the pin, so the
  top's tree was balanced against a partition 0.14 ns shorter than it is.
* The top's repair stage balances the clock arrivals by chain on the
  extracted wires (``6a2223c``, ``a18c906``). It takes the spine's registers
  behind the root chain, each partition as its pin's arrival plus the
  view's shortest and longest clock tree paths, and the divided clock's
  registers, all from the clock port and without the OCV derates, as the
  flat check takes them. While the spread is over 0.5 ns it puts a buffer at
  the head of the earliest chain, as long as each one narrows the spread,
  and then extracts the wires again.
* The partition's abstract states each pin's antenna gate area, diffusion
  area and internal cumulative ratio, and the top's 2,454 blanket diodes at
  the partition edges give way to diodes where the router's ratio, with the
  partition's hidden part or a port's pin shape added, comes within 10% of
  the limit (``c1d82f0``, ``8853b22``). Input-port nets are held while the
  data-slew target repairs (``8349237``), and the repair stage estimates
  again before each extraction is read (``8cb306d``), which replaces the
  top-only EST-0104 wrapper of ``ee2814a``.
* One fanout split for both levels counts a net's loads as sign-off counts
  them, output ports included and diodes left out (``af55b44``).

How the build ran
-----------------

The clone was made at ``af55b44``. ``make route-part views-part`` passed in
2,097 s, with ``make synth-top`` beside it. Before the top's repair stage
started, the clone took ``6a2223c``, which changed only
``flow/top/13_eco.tcl``. That stage then stopped with EST-0104 in the repair
that followed the clock balance, which had added one buffer and taken a
second one out again. ``a18c906`` makes the balance extract and read the
wires again after any such edit. The clone took it, and ``make route-top``
ran the repair stage and the stages after it again (1,965 s). Every other
stage ran once, and every stage's digest matches the files of ``a18c906``.

Sign-off's figures were then recorded with ``signoff run ... --record`` on
this build, each level's whole run, and committed as ``5f92c4e``:

    SIGNOFF PASS mps_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mps_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Partition
---------

The plain names showed the repair stage the partition's real timing: the
first extraction read -0.085 ns of setup at the slow corner and -0.025 ns of
hold at the fast one, where run 023 had read +0.154 ns and -0.035 ns. One
repair round ended at +0.032 ns and +0.004 ns. Sign-off gave setup
+0.414 ns and hold +0.004 ns (flop to SRAM ``B_DIN`` in ``g_bank[0]``), and
23.59 mW. The clock tree is that of run 023 (same report at the tree
stage). Its view now gives 1.528 ns and 2.004 ns for the shortest and
longest clock tree paths at the slow corner.

That spread of 0.476 ns inside the partition is far over the plan's 0.20 ns
share. 108 lane FIFO entries of ``g_lane[0]`` come earliest (1.528 to
1.659 ns). Seven flops of GROUP register 10 come latest (2.003 ns): behind
their gate a ``sg13g2_buf_2`` drives 0.101 pF of wire at a 0.330 ns slew,
and the trim put a ``sg13g2_buf_1`` after it, so the branch ends 0.15 ns
after the next latest register. The trim had balanced it on placement
estimates (spread 0.165 ns at the tree stage).

Top
---

With the longer partition latency in the view, the tree stage gave the root
chain 10 buffers instead of 7. Global route put in 5 buffers to split nets for fanout, and
placed 57 diodes for hidden ratios (``FLW-0211``: the largest,
``net4016``, carries 183.1 from inside a partition) and 187 more in the
router's repair. The top has 410 diodes in all, against 2,873 in run 023
and 1,783 in release 1.0.

The repair stage's clock balance (``025/top_repair_clock.txt``):

=====================================  =======================
Step                                   Spread (slow, estimate)
=====================================  =======================
Routed, before balance                 0.551 ns
Buffer on the ``u_part3`` chain        0.539 ns (unrouted)
Buffer on the ``u_part0`` chain        0.561 ns, taken out
Round 1 routed and extracted           0.568 ns
Buffer on the ``u_part0`` chain        0.542 ns (unrouted)
Round 2 routed and extracted           0.572 ns
=====================================  =======================

A routed buffer at a chain's head moved its partition by 0.09 to 0.11 ns,
against 0.074 ns measured with its new nets unrouted, so each step
overshot. The stage ended at setup +0.331 ns (slow) and hold +0.036 ns
(fast). Sign-off gave setup +0.331 ns, hold +0.025 ns and 117.63 mW.

The flat check (``make clock-insertion``, ``025/clock_insertion.txt``)
reads 0.584 ns at the slow corner, 0.012 ns more than the repair stage's
estimate, and 0.248 ns at the fast one::

    clock insertion (func slow): 12147 pins (32 SRAM clock pins), earliest 3.155 ns at u_xbar/g_slot[14].request[15]$_DFF_P_/CLK, latest 3.739 ns at u_part0/u_group_cfg/g_group[10].value[25]$_DFF_PN0_/CLK
    PASS clock skew (func slow): spread 0.584 ns, limit 0.6 ns
    PASS clock skew (func fast): spread 0.248 ns, limit 0.6 ns

The spine's registers span 3.155 to 3.595 ns and the partitions' 3.167 to
3.739 ns. The target is met with 0.016 ns to spare. The partition's own
0.476 ns takes most of it.

Antennas
--------

The strict copy of the kit's deck (``scripts/antenna_strict.sh``) on the
merged top GDS finds 40 items at four gates. Three are inside the partition
and show on its own GDS too (34 items): cumulative ratios of 225.8 (223.7 on
Metal2, near x = 1,279.8 um, y = 449 um in the partition), 208.4 and 201.4.
One is in the spine at 201.5. The release 1.0 item on ``s_axil_wdata[25]``
is gone. The 225.8 gate is over the 220 that the kit's notes let stand
under this deck and stays in ``signoff/pending``.
