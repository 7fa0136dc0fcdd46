# Partition clock tree, routing, GDS and views, run by openroad from flow/part

PART_ROUTE := build/part/route
PART_FINAL := build/part/final
PART_VIEWS_ROUTED := build/part/views
PART_PLACED ?= build/part/pnr/7_dpl.odb
ROUTE_PLATFORM ?= build/platform/ihp-sg13g2
ROUTE_SDC ?= constraints/mps_part.sdc
# The views are written from the flow SDC, whose scan_en and test_mode are
# free, so that the top also finds the scan arcs for its test modes.
ROUTE_VIEW_SDC ?= constraints/mps_part.sdc

.PHONY: part-cts part-grt part-drt part-eco part-fill part-gds route-part views-part image-route-part

# As in the placement stages, a stage runs again only when the digest of its
# script, the settings, the common procedures and its inputs changes.
# $(1) folder, $(2) output, $(3) script, $(4) inputs, $(5) environment, $(6) threads
define route_stage
	@set -eo pipefail; \
	mkdir -p $(1); \
	for input in $(3) $(4); do \
	  [ -f $$input ] || { echo "$(2): missing $$input"; exit 1; }; \
	done; \
	digest=$$(sha256sum $(3) flow/part/settings.tcl flow/common/*.tcl $(4) \
	  $(wildcard $(ROUTE_PLATFORM).sha256) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1)/$(2) ] && [ "$$digest" = "$$(cat $(1)/$(2).sha256 2>/dev/null)" ]; then \
	  echo "$(2): up to date"; \
	  exit 0; \
	fi; \
	rm -f $(1)/$(2) $(1)/$(2).sha256; \
	start=$$(date +%s); \
	if ! env PLATFORM_DIR=$(ROUTE_PLATFORM) $(5) openroad -exit -no_init -threads $(6) $(3) > $(1)/$(2).log 2>&1; then \
	  tail -25 $(1)/$(2).log; \
	  echo "$(2): failed, log $(1)/$(2).log"; \
	  exit 1; \
	fi; \
	[ -f $(1)/$(2) ] || { echo "$(2): not written"; exit 1; }; \
	echo $$digest > $(1)/$(2).sha256; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(1)/$(2).log"
endef

part-cts: place-part
	$(call route_stage,$(PART_ROUTE),10_cts.odb,flow/part/10_cts.tcl,$(PART_PLACED) $(ROUTE_SDC),\
	  IN=$(PART_PLACED) SDC=$(ROUTE_SDC) REPORT=$(PART_ROUTE)/10_cts.rpt OUT=$(PART_ROUTE)/10_cts.odb,4)

part-grt: part-cts
	$(call route_stage,$(PART_ROUTE),11_grt.odb,flow/part/11_grt.tcl,$(PART_ROUTE)/10_cts.odb $(ROUTE_SDC),\
	  IN=$(PART_ROUTE)/10_cts.odb SDC=$(ROUTE_SDC) REPORT=$(PART_ROUTE)/11_grt.rpt OUT=$(PART_ROUTE)/11_grt.odb,4)

part-drt: part-grt
	$(call route_stage,$(PART_ROUTE),12_drt.odb,flow/part/12_drt.tcl,$(PART_ROUTE)/11_grt.odb,\
	  IN=$(PART_ROUTE)/11_grt.odb REPORT=$(PART_ROUTE)/12_drt.rpt OUT=$(PART_ROUTE)/12_drt.odb,8)

# The repair on extracted parasitics routes its own changes, so it takes the
# detailed router's threads.
part-eco: part-drt
	$(call route_stage,$(PART_ROUTE),13_eco.odb,flow/part/13_eco.tcl,$(PART_ROUTE)/12_drt.odb $(ROUTE_SDC),\
	  IN=$(PART_ROUTE)/12_drt.odb SDC=$(ROUTE_SDC) REPORT=$(PART_ROUTE)/13_eco.rpt OUT=$(PART_ROUTE)/13_eco.odb,8)

part-fill: part-eco
	$(call route_stage,$(PART_ROUTE),13_fill.odb,flow/part/13_fill.tcl,$(PART_ROUTE)/13_eco.odb,\
	  IN=$(PART_ROUTE)/13_eco.odb OUT=$(PART_ROUTE)/13_fill.odb,4)

# The GDS stage also writes the final database and the netlist beside it.
part-gds: part-fill
	$(call route_stage,$(PART_FINAL),mps_part.gds,flow/part/14_gds.tcl,$(PART_ROUTE)/13_fill.odb flow/part/14_gds.py,\
	  IN=$(PART_ROUTE)/13_fill.odb FINAL=$(PART_FINAL),4)

route-part: part-gds

views-part: route-part
	$(call route_stage,$(PART_VIEWS_ROUTED),mps_part.lef,flow/part/15_views.tcl,$(PART_FINAL)/mps_part.odb,\
	  VIEW=lef IN=$(PART_FINAL)/mps_part.odb OUT=$(PART_VIEWS_ROUTED)/mps_part.lef,4)
	$(foreach corner,slow typ fast,$(call route_view,$(corner)))

# $(1) corner
define route_view
	$(call route_stage,$(PART_VIEWS_ROUTED),mps_part_$(1).lib,flow/part/15_views.tcl,$(PART_FINAL)/mps_part.odb $(ROUTE_VIEW_SDC) $(ROUTE_SDC),\
	  VIEW=$(1) IN=$(PART_FINAL)/mps_part.odb SDC=$(ROUTE_VIEW_SDC) OUT=$(PART_VIEWS_ROUTED)/mps_part_$(1).lib,4)

endef

# layout picture of the routed partition
image-route-part: route-part
	ORFS_PLATFORM=$(ROUTE_PLATFORM) DEF=$(PART_ROUTE)/13_fill.def PNG=$(PART_FINAL)/mps_part_routed.png \
	  LEFS="$(addprefix $(ROUTE_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)" \
	  klayout -zz -r flow/common/image.py
	@echo "image-route-part: $(PART_FINAL)/mps_part_routed.png"
