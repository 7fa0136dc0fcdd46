# Breezeway-MPS build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

PLATFORM_COPY := build/platform/ihp-sg13g2
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

.PHONY: platform synth-part synth-top check-cells check-cells-final check-cells-selftest

# restricted platform
platform:
	python3 flow/platform.py $(PLATFORM_COPY)

include flow/synth/synth.mk

# approved cells
PART_NETLIST ?= build/part/synth/mps_part.v
TOP_NETLIST ?= build/top/synth/mps_top.v
TOP_REFERENCE ?= build/reference/synth/mps_top.v

# The top's layout netlist comes from the base layers' RTL, and the
# reference from rtl/.
check-cells: synth-part synth-top synth-reference
	python3 scripts/check_cells.py $(PART_NETLIST) --top mps_part \
	  --report build/part/synth/cell_usage.txt
	python3 scripts/check_cells.py $(TOP_NETLIST) --top mps_top --allow mps_part \
	  --report build/top/synth/cell_usage.txt
	python3 scripts/check_cells.py $(TOP_REFERENCE) --top mps_top --allow mps_part \
	  --report build/reference/synth/cell_usage.txt

# The final netlists hold the scan flops, the tree, the repair buffers and
# the diodes as well.
check-cells-final: route-part route-top
	python3 scripts/check_cells.py build/part/final/mps_part.v --top mps_part \
	  --report build/part/final/cell_usage.txt
	python3 scripts/check_cells.py build/top/final/mps_top.v --top mps_top --allow mps_part \
	  --report build/top/final/cell_usage.txt

# The check must pass a clean netlist and reject a removed cell and a gate
# that synthesis left unmapped.
check-cells-selftest:
	python3 scripts/check_cells.py tests/cases/check_cells_clean.v --top check_cells_case >/dev/null
	$(call rejects,mux4,1 x sg13g2_mux4_1 (removed from the approved list))
	$(call rejects,unmapped,unmapped logic 'assign chosen = data[select]')
	@echo "check-cells-selftest: PASS"

# $(1) case in tests/cases, $(2) the line that the check must print
define rejects
	@if output=$$(python3 scripts/check_cells.py tests/cases/check_cells_$(1).v --top check_cells_case 2>&1); then \
	  echo "check_cells passed tests/cases/check_cells_$(1).v"; \
	  exit 1; \
	fi; \
	grep -F "$(2)" <<< "$$output" || { echo "$$output"; echo "check_cells did not report: $(2)"; exit 1; }
endef

-include flow/pnr.mk

# CI: the test command named in the README
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Both levels from the checkout to GDS, the sign-off command and every own
# check. It takes hours, so CI leaves it out.
signoff:
	bash scripts/signoff.sh
-include flow/route.mk

# crossing flops between the AXI4-Lite slave and the register block
.PHONY: check-crossing-resets check-crossing-resets-selftest
check-crossing-resets: synth-reference
	python3 scripts/check_crossing_resets.py $(TOP_REFERENCE)

check-crossing-resets-selftest:
	@if output=$$(python3 scripts/check_crossing_resets.py tests/cases/crossing_resets_async.v); then \
	  echo "$$output"; echo "check_crossing_resets passed an asynchronously cleared crossing flop"; exit 1; \
	fi; \
	grep -F "cleared asynchronously by axil_reset_n" <<< "$$output"
	@echo "check-crossing-resets-selftest: PASS"
-include flow/scan.mk
-include flow/reset.mk
-include flow/top_route.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/rate.mk
-include flow/power.mk
-include flow/eco.mk
-include flow/eco_route.mk
