Run 002: testbench and first mutants on the RTL
===============================================

Commit ``92c83ef``. ``signoff run signoff/mps_top.toml --only bench`` and
``signoff run signoff/mps_part.toml --only lock,design,bench`` (the partition
tested where it stands, as ``dut.u_part0`` to ``dut.u_part3``).

All ten runs passed at both levels, in 3.2 s of simulation in all.

======================================  ======
Figure                                  Value
======================================  ======
bench_sustained_events_per_kcycle       3762
bench_drain_cycles                      2106
bench_cycles (workload)                 73,210
======================================  ======

The first mutant run, ``signoff run signoff/mps_top.toml --only mutants``,
caught 24 of 30 mutants over all modules (85% needed) and 19 of 20 in control
logic::

    FAIL  mutants      1 of 2 items passed, 235 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 20 (all): rtl/mps_xbar.sv:198: u_xbar.credit[17] stuck at 0 in 'credit[p][b] > CREDIT_W'(k)'
            note: survivor 101 (control): rtl/mps_regs.sv:243: the value after 'answer_valid <= 1'b0;' stuck at 1

The survivors need tests that drive a bank's credit counter near zero and
particular combinations of streams in one cycle. Contention frames were added
to the saturation run (commit ``4bff7f4``), which raised the count to 25 of
30. The remaining five either only delay a grant (the specification bounds no
latency under contention) or cannot be reached with legal stimulus: the
drain's idle input from one partition, which the crossbar's own idle flag
covers, and a drain flag that reloads zero at the first clock edge of the
minimum-length reset.
