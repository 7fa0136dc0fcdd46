# Scan shift and capture simulation of the final netlists of both levels

SCAN_SIM := build/scan_sim
FINAL_NETLISTS := build/part/final/mps_part.v build/top/final/mps_top.v

.PHONY: final-netlists scan-sim scan-sim-selftest

final-netlists: route-part route-top

scan-sim: final-netlists
	python3 scripts/scan_sim.py --part build/part/final/mps_part.v --top build/top/final/mps_top.v \
	  --work $(SCAN_SIM)/sim

# The simulation must fail a partition flop whose scan enable is registered.
scan-sim-selftest: final-netlists
	@if output=$$(python3 scripts/scan_sim.py --part build/part/final/mps_part.v --top build/top/final/mps_top.v \
	    --work $(SCAN_SIM)/late_enable --late-enable tests/cases/scan_late_enable.v 2>&1); then \
	  echo "$$output"; echo "scan_sim passed a registered scan enable"; exit 1; \
	fi; \
	echo "$$output"; \
	grep -E "^chain 0: .*FAIL" <<< "$$output" > /dev/null || { echo "scan_sim did not fail chain 0"; exit 1; }; \
	grep -E "captured bits differ|flop states differ" <<< "$$output" > /dev/null || \
	  { echo "scan_sim failed before the capture check"; exit 1; }
	@echo "scan-sim-selftest: PASS"

# The changed top of design revision 2 with the same partitions. Its
# spare flops keep their scan pins tied, so the ones that it takes are on no
# chain either, and the run counts them.
.PHONY: final-netlists-eco scan-sim-eco

final-netlists-eco: $(ECO_LAYOUT)

scan-sim-eco: final-netlists-eco
	python3 scripts/scan_sim.py --part build/part/final/mps_part.v --top $(ECO_FINAL)/mps_top.v \
	  --work $(SCAN_SIM)/eco
