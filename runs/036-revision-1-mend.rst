Run 036: revision 1 mended
==========================

Release 1.4 mended the AXI4-Lite port under a core reset in revision 2
only. Revision 1, the RTL that ``make`` laid out, still cleared AWREADY and
ARREADY with ``ready_reset_n``, which follows ``rst_n`` in mid-cycle, so a
master that sampled them before the ``axil_clk`` edge could count a beat
that the slave did not take, and the port then waited for it until
``axil_rst_n``. This run mends ``rtl/``, gives revision 1's bench the tests
of revision 2's, and tries two ways of bringing the layout to the mended
RTL.

RTL and bench
-------------

``rtl/`` now clears both flops with ``axil_reset_n`` alone and has no
``ready_reset_n`` (4f56424), as revision 2's patch had it. Revision 1's
bench took every test of revision 2's bench that is about the port under
resets (a3fa3c1): the port model with the master's sample before the edge,
the check that no AXI4-Lite output changes over a ``clk`` edge that is not
an ``axil_clk`` edge, the check that AWREADY and ARREADY are low from the
first ``axil_clk`` edge after edge a, the sweeps' SLVERR one cycle later for
a last beat taken at edges a to a + 2, and the late ``rst_n`` tests of
``core_reset``. ``eco/revision2.patch`` was rebased on both (9c48b91), and
``make eco-src`` gives the same revision 2 sources, byte for byte, as
before (``036/eco_rebase.txt``).

``+test=core_reset`` with the new bench (``036/bench_core_reset.txt``)::

    8ea0002's rtl/   ERROR ... write 0x000c with its beats counted at edge a: no answer within 20 cycles, the AXI4-Lite port hangs
                     ERROR ... read 0x0000 ...: no answer within 20 cycles, the AXI4-Lite port hangs
                     ERROR ... write 0x5134 ...: no answer within 20 cycles, the AXI4-Lite port hangs
                     BENCH FAIL (3604 errors)
    4f56424's rtl/   write 0x000c ... answered SLVERR at edge a + 2 (and the read and the MAP write)
                     BENCH PASS

Sign-off's function checks then passed on both revisions: 15 of 15 bench
runs, 100% of lines and 99.14% of branches, 27 of 30 mutants and 20 of 20
in control logic, the same three survivors as before
(``036/signoff_functions.txt``).

A new layout of the top
-----------------------

The top was first laid out again from the mended RTL, with every stage
script as in release 1.2. The partition's netlist came out the same, so the
partition was not built again. The build took 4,211 s and missed its targets:

=====================================  ===============  ===================
Figure                                 Release 1.2      New layout
=====================================  ===============  ===================
Setup after placement (ideal clock)    -0.15 ns         -0.28 ns
Setup, hold at global route            +0.195, +0.024   -0.458, -0.049 ns
Detailed route violations              0                13 (TopMetal1
                                                        shorts of
                                                        ``scan_out[5]``)
Repair rounds, setup on extracted      +0.145, +0.269,  +0.048, +0.068,
wires                                  +0.251 ns        -0.197 ns
Fanout violations after repair         0                1 (9 on 8)
=====================================  ===============  ===================

The repair stage cleared the routing violations, but its third round lost
0.27 ns on ``u_xbar/skid_count[20]`` and the run ended 0.4 ns short of the
0.2 ns setup target, with one fanout violation. The netlist differs from
release 1.2's in a handful of cells of ``mps_clock_reset`` and
``mps_axil``, and global placement moved the crossbar's critical paths
enough to lose the margin that release 1.2 had. Closing it again would have
needed new repair work on the top and another full layout.

Metal-only change
-----------------

The fault is one pin on the routed top, the same pin that release 1.4
moves: ``ready_reset_n`` is the NOR at ``u_clock_reset/_24_`` of
~``core_reset_n`` and ~``axil_reset_n``, and with input A moved from
``u_clock_reset/net7594`` to ``u_clock_reset/_01_`` it is
``axil_reset_n``. Revision 1 is therefore made, as revision 2 is, from
release 1.2's base layers with metal only:

* ``eco/base.patch`` gives the base layers' RTL. ``make synth-top``
  synthesizes ``rtl/`` with it inside a copy, which gave release 1.2's
  netlist byte for byte, so no layout stage of the top ran again.
* ``eco/revision1.tcl`` holds the one moved pin. The top's flow runs it on
  the routed base ahead of the GDS stage::

    [INFO FLW-0406] cut u_clock_reset/_24_/A from u_clock_reset/net7594
    [INFO FLW-0405] joined u_clock_reset/_24_/A to u_clock_reset/_01_
    [INFO FLW-0411] 2 nets touched
    [INFO FLW-0412] 0 routing violations
    [INFO FLW-0415] 0 routing violations, 0 nets over an antenna ratio

* ``make synth-reference`` synthesizes ``rtl/`` as mps_top's reference.
* Revision 2's change now starts from the same routed base, with its table
  unchanged. Its change stage ran again and wrote the same database, byte
  for byte, so its antenna and GDS stages stayed up to date.

A partial sign-off of the new mps_top (``frozen``, ``equiv``, ``rtl``,
``structure``, ``crossings``) passed: 0 cells added, removed, moved or
resized, and 230 nets rerouted, the two whose pins changed and 228 clock
nets written back with new taper marks.

Not done
--------

The new layout's database was kept outside the repository and not
analysed further. The bench's random start states were not run on the new
tests.
