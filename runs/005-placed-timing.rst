Run 005: placed timing within the target
========================================

Commits ``e6fbcbb`` and ``e79bc8b``, ``make place-part abstract-part
place-top``. Slow corner, 5% OCV, 0.26 ns of uncertainty, scan flops and the
clock gate in, placement parasitics, ideal clocks. The target is a worst setup
slack no worse than -0.43 ns (5% of the period).

===  ===========================================  ===============  ===============
Run  Change                                       mps_part         mps_top
===  ===========================================  ===============  ===============
003  (first placement)                            -2.14 / -1,198   -7.58 / -785
A    reset bounds end at the synchronizers,       +0.03 / 0        +0.02 / 0
     setup repair at placement, views from the
     functional-mode SDC
B    one tie cell a load                          +0.03 / 0        +0.02 / 0
C    0.2 ns setup margin, new crossbar            +0.20 / 0        +0.14 / 0
===  ===========================================  ===============  ===============

Figures are WNS / TNS in ns. The reset bound had covered the test-mode bypass
into the whole reset tree. In operation the flops see the synchronized
release, which is timed as a recovery check at 8.51 ns, so the 4.0 ns bound
now ends at the synchronizers and the test path is budgeted on the 40 ns scan
clock. The partition's timing view, written from the functional mode, asks
0.20 ns of setup on ``rst_n`` instead of 5.68 ns. Synthesis had left single
tie cells on up to 416 reset pins (4.95 ns slew), so each load now gets its
own tie cell.

Worst paths after run C, partition::

    g_lane[0].u_lane/stream_data[16]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    7.82    7.62    0.20 (MET)
    g_bank[0].u_bank/u_sram/u_macro/A_MEN (RM_IHPSG13_2P_512x32_c2_bm_bist)    7.51    7.29    0.22 (MET)

and top::

    u_xbar/skid_count[38]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.92    7.78    0.14 (MET)
    u_xbar/candidate_bank[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    7.87    7.70    0.17 (MET)

The partition core is 53.1% used (21,210 instances after repair), and the
spine rows 47.1%. In shift and capture the setup slack is +16.2 ns in the
partition and +23.0 ns at the top. Not checked here: hold (the partition shows
-0.25 ns in the scan modes with ideal clocks, which the clock-tree stage
repairs), and the paths from ``scan_en`` and ``test_mode`` into the
partitions at the top, because the partition's functional views have no arcs
for them. The top's release of ``rst_n`` reaches ``u_part2`` at 7.1 ns and
must be watched once the tree is built.

.. image:: mps_top_placed.png
