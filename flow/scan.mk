# Scan shift and capture simulation of the placed netlists of both levels

SCAN_SIM := build/h_scan
SCAN_NETLISTS := $(SCAN_SIM)/mps_part.v $(SCAN_SIM)/mps_top.v

.PHONY: scan-netlists scan-sim scan-sim-selftest

scan-netlists: place-part place-top
	@mkdir -p $(SCAN_SIM)
	PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=part IN=$(PART_PNR)/7_dpl.odb OUT=$(SCAN_SIM)/mps_part.v \
	  $(OPENROAD) flow/common/write_netlist.tcl > $(SCAN_SIM)/mps_part.v.log
	PLATFORM_DIR=$(PNR_PLATFORM) PART_VIEWS=$(PART_PNR) LEVEL=top IN=$(TOP_PNR)/7_dpl.odb OUT=$(SCAN_SIM)/mps_top.v \
	  $(OPENROAD) flow/common/write_netlist.tcl > $(SCAN_SIM)/mps_top.v.log

scan-sim: scan-netlists
	python3 scripts/scan_sim.py --part $(SCAN_SIM)/mps_part.v --top $(SCAN_SIM)/mps_top.v \
	  --work $(SCAN_SIM)/sim

# The simulation must fail a partition flop whose scan enable is registered.
scan-sim-selftest: scan-netlists
	@if output=$$(python3 scripts/scan_sim.py --part $(SCAN_SIM)/mps_part.v --top $(SCAN_SIM)/mps_top.v \
	    --work $(SCAN_SIM)/late_enable --late-enable tests/cases/scan_late_enable.v 2>&1); then \
	  echo "$$output"; echo "scan_sim passed a registered scan enable"; exit 1; \
	fi; \
	echo "$$output"; \
	grep -E "^chain 0: .*FAIL" <<< "$$output" > /dev/null || { echo "scan_sim did not fail chain 0"; exit 1; }; \
	grep -E "captured bits differ|flop states differ" <<< "$$output" > /dev/null || \
	  { echo "scan_sim failed before the capture check"; exit 1; }
	@echo "scan-sim-selftest: PASS"
