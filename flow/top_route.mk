# Top clock tree, routing, GDS and parasitics, run by openroad from flow/top

TOP_ROUTE ?= build/top/route
TOP_FINAL ?= build/top/final
TOP_PLACED ?= build/top/pnr/7_dpl.odb
TOP_PART_VIEWS ?= build/part/views
TOP_PART_GDS ?= build/part/final/mps_part.gds
TOP_ROUTE_PLATFORM ?= build/platform/ihp-sg13g2
TOP_ROUTE_SDC ?= constraints/mps_top.sdc
TOP_PART_VIEW_FILES := $(TOP_PART_VIEWS)/mps_part.lef \
  $(foreach corner,slow typ fast,$(TOP_PART_VIEWS)/mps_part_$(corner).lib)

.PHONY: top-cts top-grt top-drt top-eco top-fill top-change top-antenna top-gds route-top image-route-top image-final-top

# As in the partition's route stages, a stage runs again only when the
# digest of its script, the settings, the common procedures and its inputs
# changes.
# $(1) folder, $(2) output, $(3) script, $(4) inputs, $(5) environment, $(6) threads
define top_route_stage
	@set -eo pipefail; \
	mkdir -p $(1); \
	for input in $(3) $(4); do \
	  [ -f $$input ] || { echo "$(2): missing $$input"; exit 1; }; \
	done; \
	digest=$$(sha256sum $(3) flow/top/settings.tcl flow/top/procs.tcl flow/common/*.tcl $(4) \
	  $(wildcard $(TOP_ROUTE_PLATFORM).sha256) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1)/$(2) ] && [ "$$digest" = "$$(cat $(1)/$(2).sha256 2>/dev/null)" ]; then \
	  echo "$(2): up to date"; \
	  exit 0; \
	fi; \
	rm -f $(1)/$(2) $(1)/$(2).sha256; \
	start=$$(date +%s); \
	if ! env PLATFORM_DIR=$(TOP_ROUTE_PLATFORM) PART_VIEWS=$(TOP_PART_VIEWS) $(5) \
	    openroad -exit -no_init -threads $(6) $(3) > $(1)/$(2).log 2>&1; then \
	  tail -25 $(1)/$(2).log; \
	  echo "$(2): failed, log $(1)/$(2).log"; \
	  exit 1; \
	fi; \
	[ -f $(1)/$(2) ] || { echo "$(2): not written"; exit 1; }; \
	echo $$digest > $(1)/$(2).sha256; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(1)/$(2).log"
endef

top-cts: $(if $(filter build/top/pnr/7_dpl.odb,$(TOP_PLACED)),place-top)
	$(call top_route_stage,$(TOP_ROUTE),10_cts.odb,flow/top/10_cts.tcl,$(TOP_PLACED) $(TOP_ROUTE_SDC) $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_PLACED) SDC=$(TOP_ROUTE_SDC) REPORT=$(TOP_ROUTE)/10_cts.rpt OUT=$(TOP_ROUTE)/10_cts.odb,4)

top-grt: top-cts
	$(call top_route_stage,$(TOP_ROUTE),11_grt.odb,flow/top/11_grt.tcl,$(TOP_ROUTE)/10_cts.odb $(TOP_ROUTE_SDC) $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_ROUTE)/10_cts.odb SDC=$(TOP_ROUTE_SDC) REPORT=$(TOP_ROUTE)/11_grt.rpt OUT=$(TOP_ROUTE)/11_grt.odb,4)

top-drt: top-grt
	$(call top_route_stage,$(TOP_ROUTE),12_drt.odb,flow/top/12_drt.tcl,$(TOP_ROUTE)/11_grt.odb $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_ROUTE)/11_grt.odb REPORT=$(TOP_ROUTE)/12_drt.rpt OUT=$(TOP_ROUTE)/12_drt.odb,8)

# The repair on extracted parasitics routes its own changes, so it takes the
# detailed router's threads.
top-eco: top-drt
	$(call top_route_stage,$(TOP_ROUTE),13_eco.odb,flow/top/13_eco.tcl,$(TOP_ROUTE)/12_drt.odb $(TOP_ROUTE_SDC) $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_ROUTE)/12_drt.odb SDC=$(TOP_ROUTE_SDC) REPORT=$(TOP_ROUTE)/13_eco.rpt OUT=$(TOP_ROUTE)/13_eco.odb,8)

top-fill: top-eco
	$(call top_route_stage,$(TOP_ROUTE),13_fill.odb,flow/top/13_fill.tcl,$(TOP_ROUTE)/13_eco.odb $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_ROUTE)/13_eco.odb OUT=$(TOP_ROUTE)/13_fill.odb,4)

# Revision 1's metal-only change on the routed base layers, as revision 2's
# is made (flow/eco_route.mk): one moved pin, its nets routed again, then
# the metal-only antenna repair.
TOP_CHANGE ?= build/top/change
TOP_CHANGE_TABLE := eco/revision1.tcl

top-change: top-fill
	$(call metal_change,$(TOP_CHANGE),$(TOP_ROUTE)/13_fill.odb,$(TOP_CHANGE_TABLE))

top-antenna: top-change
	$(call metal_antenna,$(TOP_CHANGE))

# The two stages of a metal-only change, for both revisions
# $(1) folder, $(2) routed start, $(3) change table
define metal_change
$(call top_route_stage,$(1),1_change.odb,flow/eco/1_change.tcl,$(2) $(3) flow/eco/procs.tcl $(TOP_PART_VIEW_FILES),\
  IN=$(2) CHANGE=$(3) REPORT=$(1)/1_change_drc.rpt OUT=$(1)/1_change.odb,8)
endef

# $(1) folder that holds the change stage's database
define metal_antenna
$(call top_route_stage,$(1),2_antenna.odb,flow/eco/2_antenna.tcl,$(1)/1_change.odb flow/eco/procs.tcl $(TOP_PART_VIEW_FILES),\
  IN=$(1)/1_change.odb REPORT=$(1)/2_antenna_drc.rpt OUT=$(1)/2_antenna.odb,8)
endef

# The GDS stage also writes the final database, the netlist and the
# extracted parasitics of each corner beside it.
top-gds: top-antenna
	$(call top_route_stage,$(TOP_FINAL),mps_top.gds,flow/top/14_gds.tcl,$(TOP_CHANGE)/2_antenna.odb flow/top/14_gds.py $(TOP_PART_GDS) $(TOP_PART_VIEW_FILES),\
	  IN=$(TOP_CHANGE)/2_antenna.odb FINAL=$(TOP_FINAL) PART_GDS=$(TOP_PART_GDS),4)

route-top: top-gds

# The kit's antenna deck, made stricter, on revision 1's merged GDS
.PHONY: antenna-strict-top
antenna-strict-top: $(if $(filter build/top/final,$(TOP_FINAL)),route-top)
	$(call antenna_strict,antenna-strict-top,$(TOP_FINAL)/mps_top.gds,build/checks/antenna_strict_top)

# $(1) target, $(2) merged GDS, $(3) report folder
define antenna_strict
	@set -eo pipefail; \
	output=$$(bash scripts/antenna_strict.sh $(2) mps_top $(3)); \
	echo "$$output"; \
	grep -q "^antenna-strict: 0 items" <<< "$$output" || { echo "$(1): FAIL"; exit 1; }; \
	echo "$(1): PASS"
endef

# layout picture of the routed top
image-route-top: route-top
	ORFS_PLATFORM=$(TOP_ROUTE_PLATFORM) DEF=$(TOP_CHANGE)/2_antenna.def PNG=$(TOP_FINAL)/mps_top_routed.png \
	  LEFS="$(addprefix $(TOP_ROUTE_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef) $(TOP_PART_VIEWS)/mps_part.lef" \
	  klayout -zz -r flow/common/image.py
	@echo "image-route-top: $(TOP_FINAL)/mps_top_routed.png"

# picture of the merged top GDS, partitions included
image-final-top: route-top
	GDS=$(TOP_FINAL)/mps_top.gds PNG=$(TOP_FINAL)/mps_top_merged.png klayout -zz -r flow/common/image.py
	@echo "image-final-top: $(TOP_FINAL)/mps_top_merged.png"
