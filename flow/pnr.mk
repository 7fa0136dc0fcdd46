# Physical stages of both levels, run by openroad from flow/part and flow/top

PNR_PLATFORM ?= build/platform/ihp-sg13g2
PART_PNR := build/part/pnr
TOP_PNR := build/top/pnr
PART_SDC ?= constraints/mps_part.sdc
TOP_SDC ?= constraints/mps_top.sdc
PNR_THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(PNR_THREADS)
CORNERS := slow typ fast

.PHONY: gpl-part place-part place-top check-floorplan check-floorplan-final \
  check-floorplan-part check-floorplan-top check-floorplan-eco check-floorplan-selftest \
  check-floorplan-top-selftest image-part image-top \
  part-floorplan part-pins part-scan part-pdn part-gpl part-stitch part-dpl \
  top-floorplan top-pins top-scan top-pdn top-gpl top-stitch top-dpl

# A stage runs again only when the digest of its script, the settings, the
# common procedures and its inputs changes, whatever the files' dates say.
# $(1) folder, $(2) output, $(3) script, $(4) inputs, $(5) environment
define pnr_stage
	@set -eo pipefail; \
	mkdir -p $(1); \
	for input in $(3) $(4); do \
	  [ -f $$input ] || { echo "$(2): missing $$input"; exit 1; }; \
	done; \
	digest=$$(sha256sum $(3) $(dir $(3))settings.tcl flow/common/*.tcl $(4) \
	  $(wildcard $(PNR_PLATFORM).sha256) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1)/$(2) ] && [ "$$digest" = "$$(cat $(1)/$(2).sha256 2>/dev/null)" ]; then \
	  echo "$(2): up to date"; \
	  exit 0; \
	fi; \
	rm -f $(1)/$(2) $(1)/$(2).sha256; \
	start=$$(date +%s); \
	if ! env PLATFORM_DIR=$(PNR_PLATFORM) $(5) $(OPENROAD) $(3) > $(1)/$(2).log 2>&1; then \
	  tail -25 $(1)/$(2).log; \
	  echo "$(2): failed, log $(1)/$(2).log"; \
	  exit 1; \
	fi; \
	[ -f $(1)/$(2) ] || { echo "$(2): not written"; exit 1; }; \
	echo $$digest > $(1)/$(2).sha256; \
	echo "$(2): $$(( $$(date +%s) - start )) s, log $(1)/$(2).log"
endef

# partition
part-floorplan: synth-part
	$(call pnr_stage,$(PART_PNR),2_floorplan.odb,flow/part/2_floorplan.tcl,$(PART_NETLIST) $(PART_SDC),\
	  NETLIST=$(PART_NETLIST) SDC=$(PART_SDC) OUT=$(PART_PNR)/2_floorplan.odb)

part-pins: part-floorplan
	$(call pnr_stage,$(PART_PNR),2_pins.odb,flow/part/2_pins.tcl,$(PART_PNR)/2_floorplan.odb,\
	  IN=$(PART_PNR)/2_floorplan.odb OUT=$(PART_PNR)/2_pins.odb)

part-scan: part-pins
	$(call pnr_stage,$(PART_PNR),3_scan.odb,flow/part/3_scan.tcl,$(PART_PNR)/2_pins.odb,\
	  IN=$(PART_PNR)/2_pins.odb OUT=$(PART_PNR)/3_scan.odb)

part-pdn: part-scan
	$(call pnr_stage,$(PART_PNR),4_pdn.odb,flow/part/4_pdn.tcl,$(PART_PNR)/3_scan.odb,\
	  IN=$(PART_PNR)/3_scan.odb OUT=$(PART_PNR)/4_pdn.odb)

part-gpl: part-pdn
	$(call pnr_stage,$(PART_PNR),5_gpl.odb,flow/part/5_gpl.tcl,$(PART_PNR)/4_pdn.odb $(PART_SDC),\
	  IN=$(PART_PNR)/4_pdn.odb SDC=$(PART_SDC) REPORT=$(PART_PNR)/5_gpl.rpt OUT=$(PART_PNR)/5_gpl.odb)

part-stitch: part-gpl
	$(call pnr_stage,$(PART_PNR),6_stitch.odb,flow/part/6_stitch.tcl,$(PART_PNR)/5_gpl.odb $(PART_SDC),\
	  IN=$(PART_PNR)/5_gpl.odb SDC=$(PART_SDC) OUT=$(PART_PNR)/6_stitch.odb)

part-dpl: part-stitch
	$(call pnr_stage,$(PART_PNR),7_dpl.odb,flow/part/7_dpl.tcl,$(PART_PNR)/6_stitch.odb $(PART_SDC),\
	  IN=$(PART_PNR)/6_stitch.odb SDC=$(PART_SDC) REPORT=$(PART_PNR)/7_dpl.rpt OUT=$(PART_PNR)/7_dpl.odb)

gpl-part: part-gpl
place-part: part-dpl

# top level
# The top is placed against the routed partition's views.
PART_VIEWS_DIR := build/part/views
PART_VIEWS := $(PART_VIEWS_DIR)/mps_part.lef $(foreach corner,$(CORNERS),$(PART_VIEWS_DIR)/mps_part_$(corner).lib)

top-floorplan: synth-top views-part
	$(call pnr_stage,$(TOP_PNR),2_floorplan.odb,flow/top/2_floorplan.tcl,$(TOP_NETLIST) $(TOP_SDC) $(PART_VIEWS),\
	  NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS_DIR) OUT=$(TOP_PNR)/2_floorplan.odb)

top-pins: top-floorplan
	$(call pnr_stage,$(TOP_PNR),2_pins.odb,flow/top/2_pins.tcl,$(TOP_PNR)/2_floorplan.odb $(PART_VIEWS),\
	  IN=$(TOP_PNR)/2_floorplan.odb PART_VIEWS=$(PART_VIEWS_DIR) OUT=$(TOP_PNR)/2_pins.odb)

top-scan: top-pins
	$(call pnr_stage,$(TOP_PNR),3_scan.odb,flow/top/3_scan.tcl,$(TOP_PNR)/2_pins.odb $(PART_VIEWS),\
	  IN=$(TOP_PNR)/2_pins.odb PART_VIEWS=$(PART_VIEWS_DIR) OUT=$(TOP_PNR)/3_scan.odb)

top-pdn: top-scan
	$(call pnr_stage,$(TOP_PNR),4_pdn.odb,flow/top/4_pdn.tcl,$(TOP_PNR)/3_scan.odb $(PART_VIEWS),\
	  IN=$(TOP_PNR)/3_scan.odb PART_VIEWS=$(PART_VIEWS_DIR) OUT=$(TOP_PNR)/4_pdn.odb)

top-gpl: top-pdn
	$(call pnr_stage,$(TOP_PNR),5_gpl.odb,flow/top/5_gpl.tcl,$(TOP_PNR)/4_pdn.odb $(TOP_SDC) $(PART_VIEWS),\
	  IN=$(TOP_PNR)/4_pdn.odb SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS_DIR) REPORT=$(TOP_PNR)/5_gpl.rpt OUT=$(TOP_PNR)/5_gpl.odb)

top-stitch: top-gpl
	$(call pnr_stage,$(TOP_PNR),6_stitch.odb,flow/top/6_stitch.tcl,$(TOP_PNR)/5_gpl.odb $(TOP_SDC) $(PART_VIEWS),\
	  IN=$(TOP_PNR)/5_gpl.odb SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS_DIR) OUT=$(TOP_PNR)/6_stitch.odb)

top-dpl: top-stitch
	$(call pnr_stage,$(TOP_PNR),7_dpl.odb,flow/top/7_dpl.tcl,$(TOP_PNR)/6_stitch.odb $(TOP_SDC) $(PART_VIEWS),\
	  IN=$(TOP_PNR)/6_stitch.odb SDC=$(TOP_SDC) PART_VIEWS=$(PART_VIEWS_DIR) REPORT=$(TOP_PNR)/7_dpl.rpt OUT=$(TOP_PNR)/7_dpl.odb)

place-top: top-dpl

# floorplan and scan targets
check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: place-part
	PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=part DB=$(PART_PNR)/7_dpl.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: place-top
	$(call check_floorplan_top,$(TOP_PNR)/7_dpl.odb)

# $(1) top database
define check_floorplan_top
	PLATFORM_DIR=$(PNR_PLATFORM) PART_VIEWS=$(PART_VIEWS_DIR) LEVEL=top DB=$(1) \
	  $(OPENROAD) scripts/check_floorplan.tcl
endef

# Each changed top's pins and partition abstract are the ones handed off,
# so the check reads both final databases too.
check-floorplan-eco: route-eco
	$(call check_floorplan_top,build/eco/final/mps_top.odb)

check-floorplan-final: route-top
	$(call check_floorplan_top,build/top/final/mps_top.odb)

# The top's check must reject the placed top with one AXI4-Lite pin moved to
# the west edge.
check-floorplan-top-selftest: place-top
	@set -o pipefail; \
	mkdir -p $(TOP_PNR)/selftest; \
	IN=$(TOP_PNR)/7_dpl.odb OUT=$(TOP_PNR)/selftest/moved_pin.odb \
	  $(OPENROAD) tests/cases/floorplan_moved_pin.tcl > $(TOP_PNR)/selftest/moved_pin.log 2>&1 || \
	  { tail -5 $(TOP_PNR)/selftest/moved_pin.log; echo "check-floorplan-top-selftest: the case was not written"; exit 1; }; \
	if output=$$(PLATFORM_DIR=$(PNR_PLATFORM) PART_VIEWS=$(PART_VIEWS_DIR) LEVEL=top DB=$(TOP_PNR)/selftest/moved_pin.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1); then \
	  echo "check_floorplan passed the top with s_axil_awready on the west edge"; \
	  exit 1; \
	fi; \
	printf '%s\n' "$$output" | grep -F "s_axil_awready (south) on the west edge, not south" || { echo "$$output"; \
	  echo "check_floorplan did not reject the moved pin"; exit 1; }; \
	echo "check-floorplan-top-selftest: PASS"

# The check must reject a partition whose SRAM is turned by 90 degrees.
check-floorplan-selftest: platform
	@set -o pipefail; \
	if output=$$(PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=part DEF=tests/cases/floorplan_turned_sram.def \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1); then \
	  echo "check_floorplan passed tests/cases/floorplan_turned_sram.def"; \
	  exit 1; \
	fi; \
	printf '%s\n' "$$output" | grep -F "FAIL macro orientation" || { echo "$$output"; \
	  echo "check_floorplan did not reject the turned SRAM"; exit 1; }; \
	echo "check-floorplan-selftest: PASS"

# layout picture of the placed partition
image-part: place-part
	PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=part IN=$(PART_PNR)/7_dpl.odb OUT=$(PART_PNR)/7_dpl.def \
	  $(OPENROAD) flow/common/write_def.tcl > $(PART_PNR)/7_dpl.def.log
	ORFS_PLATFORM=$(PNR_PLATFORM) DEF=$(PART_PNR)/7_dpl.def PNG=$(PART_PNR)/mps_part_placed.png \
	  LEFS="$(addprefix $(PNR_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)" \
	  klayout -zz -r flow/common/image.py
	@echo "image-part: $(PART_PNR)/mps_part_placed.png"

# layout picture of the placed top
image-top: place-top
	PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=top PART_VIEWS=$(PART_VIEWS_DIR) IN=$(TOP_PNR)/7_dpl.odb OUT=$(TOP_PNR)/7_dpl.def \
	  $(OPENROAD) flow/common/write_def.tcl > $(TOP_PNR)/7_dpl.def.log
	ORFS_PLATFORM=$(PNR_PLATFORM) DEF=$(TOP_PNR)/7_dpl.def PNG=$(TOP_PNR)/mps_top_placed.png WIDTH=900 HEIGHT=700 \
	  LEFS="$(addprefix $(PNR_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef) $(PART_VIEWS_DIR)/mps_part.lef" \
	  klayout -zz -r flow/common/image.py
	@echo "image-top: $(TOP_PNR)/mps_top_placed.png"
