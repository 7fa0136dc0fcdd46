Run 010: four-state reset simulation
====================================

Commit ``74f23e3``. ``scripts/reset_sim.py`` on the placed netlists of run
008 (the top with its four partitions) in Icarus, kit cell models with 0.1 ns
on flop outputs, every flop starting unknown. Both resets are held low for
eight clock edges and released, then 600 cycles run. The 16 control output
bits are sampled at every falling edge, in reset too, because the
specification has them fall at once.

All 16 passed, in about 27 s. ``lane_ready`` first rises 530 cycles after the
release, once the banks are cleared, and AWREADY, WREADY and ARREADY rise two
cycles later. ``axil_phase`` is unknown for the first three samples in reset,
since the divider has no asynchronous reset, and is checked from the fourth.
The self-test ties one ``lane_ready`` flop's RESET_B high in a copy of the
netlist and fails with ``lane_ready[3]: FAIL, x in 1 samples, first at reset
clock 0``.

Not run: the same through ``make reset-sim`` (it first exports the netlists
again), and a run with random rather than unknown start values.
