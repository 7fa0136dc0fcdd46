# Revision 2 as a metal-only change on the routed base layers, run by
# openroad from flow/eco, then the top's GDS stage on the changed database

ECO_ROUTE_DIR ?= build/eco/route
ECO_FINAL ?= build/eco/final
ECO_START ?= build/top/route/13_fill.odb
ECO_CHANGE := eco/revision2.tcl

.PHONY: eco-change eco-antenna eco-gds route-eco

# The start is the routed base layers, which top-fill builds from the
# checkout, so the change never runs on a database of another commit.
# Revision 2's table moves revision 1's pin as well.
eco-change: $(if $(filter build/top/route/13_fill.odb,$(ECO_START)),top-fill)
	$(call metal_change,$(ECO_ROUTE_DIR),$(ECO_START),$(ECO_CHANGE))

eco-antenna: eco-change
	$(call metal_antenna,$(ECO_ROUTE_DIR))

eco-gds: eco-antenna
	$(call top_route_stage,$(ECO_FINAL),mps_top.gds,flow/top/14_gds.tcl,$(ECO_ROUTE_DIR)/2_antenna.odb flow/top/14_gds.py $(TOP_PART_GDS) $(TOP_PART_VIEW_FILES),\
	  IN=$(ECO_ROUTE_DIR)/2_antenna.odb FINAL=$(ECO_FINAL) PART_GDS=$(TOP_PART_GDS),4)

route-eco: eco-gds

# The change stage must stop on a net that the top does not have, before it
# edits anything.
.PHONY: eco-change-selftest
eco-change-selftest: $(if $(filter build/top/route/13_fill.odb,$(ECO_START)),top-fill)
	@mkdir -p $(ECO_ROUTE_DIR)/selftest
	@if output=$$(env PLATFORM_DIR=$(TOP_ROUTE_PLATFORM) PART_VIEWS=$(TOP_PART_VIEWS) IN=$(ECO_START) \
	    CHANGE=tests/cases/eco_change_missing_net.tcl REPORT=$(ECO_ROUTE_DIR)/selftest/drc.rpt \
	    OUT=$(ECO_ROUTE_DIR)/selftest/change.odb openroad -exit -no_init -threads 4 flow/eco/1_change.tcl 2>&1); then \
	  echo "eco-change-selftest: the stage passed a net that does not exist"; \
	  exit 1; \
	fi; \
	grep -F "net u_regs/no_such_net not found" <<< "$$output" || { echo "$$output" | tail -5; exit 1; }; \
	[ ! -f $(ECO_ROUTE_DIR)/selftest/change.odb ] || { echo "eco-change-selftest: a database was written"; exit 1; }
	@echo "eco-change-selftest: PASS"

# The kit's antenna deck, made stricter, on the changed top's merged GDS
.PHONY: antenna-strict-eco
antenna-strict-eco: $(if $(filter build/eco/final,$(ECO_FINAL)),route-eco)
	$(call antenna_strict,antenna-strict-eco,$(ECO_FINAL)/mps_top.gds,build/checks/antenna_strict_eco)

# picture of the changed top with the spares taken marked
.PHONY: image-eco
image-eco: $(if $(filter build/eco/final,$(ECO_FINAL)),route-eco)
	ORFS_PLATFORM=$(TOP_ROUTE_PLATFORM) DEF=$(ECO_ROUTE_DIR)/2_antenna.def SPARE_USE=$(ECO_CHANGE) \
	  PNG=$(ECO_FINAL)/mps_top_eco_spares.png \
	  LEFS="$(addprefix $(TOP_ROUTE_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef) $(TOP_PART_VIEWS)/mps_part.lef" \
	  klayout -zz -r scripts/eco_image.py
	@echo "image-eco: $(ECO_FINAL)/mps_top_eco_spares.png"
