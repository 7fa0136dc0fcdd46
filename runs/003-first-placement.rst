Run 003: first detailed placement of both levels
================================================

Commit ``754fd0b``, ``make place-part abstract-part place-top`` with the
netlists of run 001. Timing is at the slow corner with 5% OCV, 0.26 ns of
uncertainty, scan flops and the clock gate in, placement parasitics and
ideal clocks.

=========  ===========  ========  =========  ====================================
Level      Utilization  WNS (ns)  TNS (ns)   Worst paths
=========  ===========  ========  =========  ====================================
mps_part   52.0%        -2.14     -1,198     ``rst_n`` through the test bypass
                                             into 2,200 reset pins
mps_top    46.1% spine  -7.58     -785       ``u_part*/rst_n`` against the
                                             partition's timing view
=========  ===========  ========  =========  ====================================

From the partition's report::

    req_credit_q[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    3.64    5.67   -2.03 (VIOLATED)
    lane_time_q[8]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    7.81    9.35   -1.54 (VIOLATED)
    g_lane[1].u_lane/fifo[7][2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.87    9.10   -1.23 (VIOLATED)

and from the top's::

    u_part2/rst_n (mps_part)               -1.68    5.90   -7.58 (VIOLATED)

Diagnosis. The flow SDCs leave ``test_mode`` free, so the 4.0 ns bound on
``rst_n`` also covers the test-mode bypass into the whole reset tree. The
partition's timing view was written with that SDC, so it asks for 5.7 ns of
setup on ``rst_n``, which gives the top's worst paths. ``scan_en`` reached
the scan-enable pins unbuffered. The worst register path in the partition is
``cfg_phase_q`` to the lane FIFO through an o21ai that drives a large fanout,
and in the top it is ``u_xbar/slot_data`` at -1.93 ns.

Fix. The reset budget is set for each mode, the timing views are written from
the functional mode's case analysis, ``scan_en`` is buffered, and timing
repair runs at placement (run 005). The crossbar was rewritten to cut its
area and depth (run 004).

The placed partition:

.. image:: mps_part_placed.png
