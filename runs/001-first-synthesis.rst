Run 001: first synthesis of both levels
=======================================

Commit ``e08ee96``, ``make check-cells`` (ORFS synthesis, slang front end,
hierarchical, ``ABC_AREA=1``, mapped against the restricted slow Liberty,
``QUEUE_DEPTH`` 16). The top was synthesized with ``mps_part`` as a black box.
Counts are from ``build/*/synth/cell_usage.txt``. Logic means every standard
cell except buffers and ties, flops included.

=========  =======  ======  =====  =======  =====  ==========
Level      Cells    Logic   Flops  Buffers  SRAMs  Estimate
=========  =======  ======  =====  =======  =====  ==========
mps_part   16,888   15,171  2,212  1,698    4      13,000
mps_top    30,851   28,024  3,107  2,820    0      15,000
=========  =======  ======  =====  =======  =====  ==========

The whole design comes to 4 x 16,888 + 30,851 = 98,403 cells, against the
estimate of about 67,000. Both levels stay under the size bar of the
sign-off tool (1.5 times the planned 26,000 and 30,000 cells).

By module, ``mps_xbar`` takes 24,825 of the top's cells and ``mps_group_cfg``
6,974 of the partition's. The crossbar cost comes from the 16-way slot
multiplexer (each of 16 slots can take any of 16 streams) and the pairwise
count of requests ahead, so the queue depth cannot bring the top near its
estimate. A restricted slot assignment is being written (run 005).

QUEUE_DEPTH
-----------

The depth was varied on copies of the RTL and the workload run of the bench
was repeated (``scripts/bench.sh workload``, seed 1):

==============  ==================================
QUEUE_DEPTH     sustained_events_per_kcycle
==============  ==================================
12              3640
14              3752
16              3762
20              3788
==============  ==================================

The bank queue is stored in rows of four entries, so 14 keeps the storage of
16 and saves no area. 12 saves two rows a partition (136 flops and their
multiplexers, about 500 cells) but loses 3.2% of the rate, so the throughput
would not be unchanged. ``QUEUE_DEPTH`` stays at 16.
