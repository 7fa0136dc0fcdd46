Run 007: mutants after the crossbar rewrite
===========================================

Commits ``e79bc8b`` (new crossbar), ``4bff7f4`` and the two testbench commits
after it. ``signoff run signoff/mps_top.toml --only mutants`` and the same for
``mps_part``. The bar is 26 of 30 over all modules and 14 of 20 in control
logic.

========================================  ==========  ==========
Bench                                     mps_top     mps_part
========================================  ==========  ==========
ten runs as first written (old crossbar)  24 / 30     27 / 30
contention frames (old crossbar)          25 / 30     27 / 30
same bench, new crossbar (new draw)       21 / 30     27 / 30
bank credits at their limit, late GROUP   23 / 30     27 / 30
write timed from the measured latency
========================================  ==========  ==========

Control logic stayed at 19 of 20 at both levels.

Survivors at the top, each worked through on the mutated netlist:

* ``mps_xbar.sv:57`` ``bits[2] & bits[3]`` stuck at 0 (``same_before``): the
  candidate it affects can never win in that case, so no grant changes.
* ``mps_xbar.sv:67`` and ``:246`` (``same_before``, ``bank_before``): each
  over-grants a bank by one, but only shows at the ports in a cycle in which
  no credit returns. At a credit of 1 to 3 the bank queue is almost never
  empty and returns one credit a cycle. A hand-mutated copy gave hundreds of
  over-grants in the new stimulus, all but one with a credit returning in the
  same cycle, and none changed a count. The RTL's credit-underflow assertion
  fires on them, but mutants are simulated without assertions.
* ``mps_xbar.sv:57`` ``bits[1] | bits[2]`` stuck at 1 (``count_before``):
  withholds a grant for up to 5 cycles under contention, where the
  specification bounds no latency.
* ``mps_bank.sv:215`` ``s2_drain`` without reset, and ``mps_part.sv``
  ``cfg_valid_q`` without reset: they differ only until the first clock edge
  inside the minimum reset pulse.
* ``mps_top.sv:158`` ``part_idle[1]`` stuck at 1: the crossbar is idle only
  when every credit is home, so one partition alone is busy for fewer cycles
  than the drain's eight idle samples.

The top's mutant check stands open in ``signoff/pending`` with these causes.
