Run 031: design revision 2 on release 1.2's routed top
=====================================================

This run built the metal-only change of design revision 2 for the first
time, on a copy of release 1.2's build (run 029's databases, commit
``fd4700a``), and took it through ``signoff run signoff/mps_top_eco.toml``
and the flat checks. It decided how the change is mapped, routed and
repaired. Three tries were needed, and the table below gives their
outcome. The committed flow is that of the third.

Mapping
-------

The new logic was mapped by hand onto nets of release 1.2's final netlist.
Each candidate net's function was found by simulating its cone with 512
random patterns and comparing it with the RTL's terms. The first mapping
used ``start_local`` and ``is_local`` for the ID and DRAIN_DELAY read terms
and matched the RTL on valid states of the access FSM. Sign-off's
equivalence check failed on it::

    FAIL  equiv        5 of 6 items passed, 295 s
        fail registers: 3 of 3270 registers' next states differ from the
        synthesised netlist: u_regs.answer_data[0], u_regs.answer_data[16],
        u_regs.answer_data[1]

The FSM is one-hot, and the check also compares states in which
``start_local`` and ``part_done`` are both high. There the netlist loads
the partition's word, and the new terms changed it. The answer word's data
is ``part_done ? part_data : (is_local ? local_data : 0)`` in the netlist,
so the terms now use the netlist's own ``~part_done & is_local`` nets
(``u_regs/_0463_``, ``u_regs/_0622_``), and bit 16, whose net also holds
the register while nothing loads, keeps ``start_local`` as well. Random
simulation with invalid FSM states then matched on every pattern, and the
check passed.

Sign-off's ``rtl`` check then paired every register with the RTL except
``spare_c28_flop0`` (``pair_beat``), and so failed on ``m_axis_tlast``. The
new registers' output nets now take the RTL's register names
(``u_drain/pair_beat`` and the others), and the check passed.

Routing
-------

The first try routed the 54 touched nets from global route and ran the
detailed router on the whole top. Against release 1.2's routed top it
changed the wires of 372 nets, 206 of them clock nets, over the whole
spine. The same router on release 1.2's final database with no edit at all
reported 789 violations in its first iteration, all of them ``Metal
Spacing`` on Metal1 at the pins of clock nets, which carry the tree's
non-default rule (double spacing) with tapers at the pins. Sign-off's
checker passes that database. With the rule lifted from the 231 clock nets
the same run reported none. The stage now lifts the rule while the router
runs and sets it again after, and the change's wires differ from release
1.2's on 37 nets: the 34 whose pins changed and 3 neighbours
(``u_drain/net3370``, ``u_drain/net7380``, ``u_regs/_0362_``), besides the
19 new nets. The other 228 clock nets keep their geometry and differ only in
the DEF's taper marks, since the non-default rule has the default widths.

The first try's only antenna miss was the new net ``eco_pair_beat`` (670 um
from c28 to c31), with a Metal3 ratio of 456 at the OR gate against 200.
``repair_antennas -jumper_only`` did nothing on the detailed router's wires,
and a second detailed route cleared that net but broke
``u_xbar/net2647`` (456 on Metal3), which it had ripped up as a neighbour.
The antenna stage now routes each net that breaks a ratio again from global
route, with jumpers where the global route comes within half of the limit,
for up to four rounds. In the third try the change stage left no antenna
miss, so the antenna stage made no round.

Results
-------

=========================================  =====================  =====================
Figure                                     First try              Third try
=========================================  =====================  =====================
Nets touched by the change                 54                     53
Nets whose wires changed (DEF)             372                    56 (37 and 19 new)
Routing violations after the stage         0                      0
Antenna misses after detailed route        1, then 1 elsewhere    0
Sign-off ``equiv``                         FAIL (3 registers)     PASS
Sign-off ``rtl``                           FAIL (``m_axis_tlast``)  PASS
Sign-off ``frozen``                        FAIL (layers listed    PASS
                                           the wrong way round)
Flat setup, func slow                      not run                +0.278 ns
Flat hold, func fast                       not run                +0.066 ns
Flat clock spread, slow                    not run                0.408 ns
=========================================  =====================  =====================

In the first try ``[frozen]`` listed Metal1 to TopMetal1 under ``layers``,
which holds those layers unchanged. It now lists TopVia2 and TopMetal2,
the only layers besides the cells' own that must not change.

In the third try sign-off ran every check on the changed top, DRC and LVS
of the merged GDS included, and every one passed except ``record``, which
had no figures of ``mps_top_eco`` yet (``031/signoff_eco.txt``)::

    SIGNOFF FAIL mps_top_eco (not signed off): 31 passed; failed: record;
    not applicable: rebuilt, faults

Its ``frozen`` figures were 0 cells added, removed, moved or resized and
284 nets rerouted, which counts the 228 clock nets whose taper marks
changed. Power on the workload came to 118.10 mW (118.07 mW in release
1.2), and the worst clock-pin slew to 93.3 ps. The strict antenna deck found no item on the
first try's merged GDS (737 s). The third try's GDS is checked by the
release build.

The three new flops take clock leaves with 6, 6 and 7 sinks and reset nets
with 4 loads (``031/change_stage.txt``). In the third try their clock pins
read 0.064 to 0.082 ns of slew and the clock arrives at 3.41 to 3.44 ns at
the slow corner (late, with the derate), within the spread of the register
tree. The new paths keep at least 2.3 ns of setup slack at the top with the
partitions' views, and ``m_axis_tlast`` meets its 3.4 ns output budget with
3.33 ns to spare.
