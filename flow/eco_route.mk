# Revision 2 as a metal-only change on release 1.2's routed top, run by
# openroad from flow/eco, then the top's GDS stage on the changed database

ECO_ROUTE_DIR ?= build/eco/route
ECO_FINAL ?= build/eco/final
ECO_START ?= build/top/final/mps_top.odb
ECO_CHANGE := eco/revision2.tcl

.PHONY: eco-change eco-antenna eco-gds route-eco

# The start is release 1.2's routed top, which route-top builds from the
# checkout, so the change never runs on a database of another commit.
eco-change: $(if $(filter build/top/final/mps_top.odb,$(ECO_START)),route-top)
	$(call top_route_stage,$(ECO_ROUTE_DIR),1_change.odb,flow/eco/1_change.tcl,$(ECO_START) $(ECO_CHANGE) $(TOP_PART_VIEW_FILES),\
	  IN=$(ECO_START) CHANGE=$(ECO_CHANGE) REPORT=$(ECO_ROUTE_DIR)/1_change_drc.rpt OUT=$(ECO_ROUTE_DIR)/1_change.odb,8)

eco-antenna: eco-change
	$(call top_route_stage,$(ECO_ROUTE_DIR),2_antenna.odb,flow/eco/2_antenna.tcl,$(ECO_ROUTE_DIR)/1_change.odb $(TOP_PART_VIEW_FILES),\
	  IN=$(ECO_ROUTE_DIR)/1_change.odb REPORT=$(ECO_ROUTE_DIR)/2_antenna_drc.rpt OUT=$(ECO_ROUTE_DIR)/2_antenna.odb,8)

eco-gds: eco-antenna
	$(call top_route_stage,$(ECO_FINAL),mps_top.gds,flow/top/14_gds.tcl,$(ECO_ROUTE_DIR)/2_antenna.odb flow/top/14_gds.py $(TOP_PART_GDS) $(TOP_PART_VIEW_FILES),\
	  IN=$(ECO_ROUTE_DIR)/2_antenna.odb FINAL=$(ECO_FINAL) PART_GDS=$(TOP_PART_GDS),4)

route-eco: eco-gds
