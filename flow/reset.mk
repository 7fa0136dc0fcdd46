# Four-state reset simulation of the final netlists of both levels

RESET_SIM := build/reset_sim

.PHONY: reset-sim reset-sim-selftest

reset-sim: final-netlists
	python3 scripts/reset_sim.py --part build/part/final/mps_part.v --top build/top/final/mps_top.v \
	  --work $(RESET_SIM)/sim

# The simulation must fail lane_ready[3], and nothing else, when its flop
# has no reset.
reset-sim-selftest: final-netlists
	@if output=$$(python3 scripts/reset_sim.py --part build/part/final/mps_part.v --top build/top/final/mps_top.v \
	    --work $(RESET_SIM)/unreset --edit tests/cases/reset_unreset_lane_ready.v 2>&1); then \
	  echo "$$output"; echo "reset_sim passed a lane_ready flop without reset"; exit 1; \
	fi; \
	echo "$$output"; \
	grep -E "^lane_ready\[3\]: FAIL" <<< "$$output" > /dev/null || { echo "reset_sim did not fail lane_ready[3]"; exit 1; }; \
	grep -Fx "reset-sim: FAIL, 1 outputs unknown" <<< "$$output" > /dev/null || \
	  { echo "reset_sim failed on more than lane_ready[3]"; exit 1; }
	@echo "reset-sim-selftest: PASS"

# the changed top of design revision 2 with the same partitions
.PHONY: reset-sim-eco

reset-sim-eco: final-netlists-eco
	python3 scripts/reset_sim.py --part build/part/final/mps_part.v --top $(ECO_FINAL)/mps_top.v \
	  --work $(RESET_SIM)/eco
