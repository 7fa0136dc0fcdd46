# Hand-off views of both levels and of design revision 2's changed top from
# the final databases, their read-back, and the cell-usage report

VIEWS := build/views
VIEWS_PART := $(VIEWS)/mps_part
VIEWS_TOP := $(VIEWS)/mps_top
VIEWS_PART_FINAL ?= build/part/final
VIEWS_TOP_FINAL ?= build/top/final
VIEWS_PLATFORM ?= build/platform/ihp-sg13g2
VIEWS_THREADS := 4
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift capture
VIEWS_SCRIPT := scripts/views/views.tcl

# The views are written from the final databases that the route targets
# leave. VIEWS_ROUTE= takes the databases as they stand and runs no layout
# stage.
VIEWS_ROUTE ?= route-part route-top

.PHONY: views views-handoff-part views-handoff-top views-constraints views-check views-check-selftest \
  cell-usage cell-usage-selftest

views: views-handoff-part views-handoff-top views-constraints views-handoff-eco views-constraints-eco

# A view is written again only when the digest of its inputs changes. The
# inputs include the scripts and this file, so that a changed script or
# command writes it again too.
# $(1) output, $(2) inputs, $(3) command
define views_stage
	@set -eo pipefail; \
	mkdir -p $(dir $(1)); \
	for input in $(2); do \
	  [ -f $$input ] || { echo "$(notdir $(1)): missing $$input"; exit 1; }; \
	done; \
	digest=$$(sha256sum $(2) flow/views.mk $(wildcard $(VIEWS_PLATFORM).sha256) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$digest" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)): up to date"; \
	  exit 0; \
	fi; \
	rm -f $(1) $(1).sha256; \
	start=$$(date +%s); \
	if ! ( $(3) ) > $(1).log 2>&1; then \
	  tail -25 $(1).log; \
	  echo "$(notdir $(1)): failed, log $(1).log"; \
	  exit 1; \
	fi; \
	[ -f $(1) ] || { echo "$(notdir $(1)): not written"; exit 1; }; \
	[ -s $(1).log ] || rm -f $(1).log; \
	echo $$digest > $(1).sha256; \
	echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"
endef

# $(1) source, $(2) copy
define views_copy
	$(call views_stage,$(2),$(1),cp $(1) $(2).part && mv $(2).part $(2))

endef

VIEWS_OPENROAD := openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_PART_ENV := env PLATFORM_DIR=$(VIEWS_PLATFORM) LEVEL=part
# The top's views are written against the partition's hand-off views, so
# that both levels' files agree.
VIEWS_TOP_ENV := env PLATFORM_DIR=$(VIEWS_PLATFORM) LEVEL=top PART_VIEWS=$(VIEWS_PART)
VIEWS_PART_SCRIPTS := $(VIEWS_SCRIPT) flow/common/util.tcl flow/part/settings.tcl
VIEWS_TOP_SCRIPTS := $(VIEWS_SCRIPT) flow/common/util.tcl flow/top/settings.tcl

# Partition
#
# The abstract and the timing views are written by the partition's own views
# stage, as for the top's flow, but into the hand-off folder. Each corner's
# session also writes the SPEF of that corner beside the Liberty.
VIEWS_PART_STAGE := flow/part/15_views.tcl flow/common/util.tcl flow/part/settings.tcl

# write_timing_model gives VDD and VSS as plain inputs, so the hand-off
# Liberty of both levels is rewritten with pg_pin groups and voltage maps.
VIEWS_PG_PINS := scripts/views/pg_pins.py

views-handoff-part: $(VIEWS_ROUTE)
	$(call views_copy,$(VIEWS_PART_FINAL)/mps_part.gds,$(VIEWS_PART)/mps_part.gds)
	$(call views_stage,$(VIEWS_PART)/mps_part.lef,$(VIEWS_PART_STAGE) $(VIEWS_PART_FINAL)/mps_part.odb,\
	  $(VIEWS_PART_ENV) VIEW=lef IN=$(VIEWS_PART_FINAL)/mps_part.odb OUT=$(VIEWS_PART)/mps_part.lef \
	  $(VIEWS_OPENROAD) flow/part/15_views.tcl)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_part_timing,$(corner)))
	$(call views_stage,$(VIEWS_PART)/mps_part.v,$(VIEWS_PART_SCRIPTS) $(VIEWS_PART_FINAL)/mps_part.odb,\
	  sha256sum $(VIEWS_PART_FINAL)/mps_part.odb > $(VIEWS_PART)/mps_part.source && \
	  $(VIEWS_PART_ENV) VIEW=netlist IN=$(VIEWS_PART_FINAL)/mps_part.odb OUT=$(VIEWS_PART)/mps_part.v \
	  POWER_OUT=$(VIEWS_PART)/mps_part.pg.v CELLS_OUT=$(VIEWS_PART)/mps_part.cells $(VIEWS_OPENROAD) $(VIEWS_SCRIPT))

# $(1) corner
define views_part_timing
	$(call views_stage,$(VIEWS_PART)/mps_part_$(1).lib,$(VIEWS_PART_STAGE) $(VIEWS_PG_PINS) $(VIEWS_PART_FINAL)/mps_part.odb constraints/mps_part.sdc,\
	  $(VIEWS_PART_ENV) VIEW=$(1) IN=$(VIEWS_PART_FINAL)/mps_part.odb SDC=constraints/mps_part.sdc \
	  OUT=$(VIEWS_PART)/mps_part_$(1).lib $(VIEWS_OPENROAD) flow/part/15_views.tcl && \
	  python3 $(VIEWS_PG_PINS) $(VIEWS_PART)/mps_part_$(1).lib)

endef

# Top
#
# The top's GDS already holds the partitions' layout. Its database is read
# with the partition's hand-off abstract and Liberty, so that both levels'
# views agree. The partition's flow SDC leaves out set_driving_cell under
# ::timing_views, but the top's cannot, so the top's Liberty is written from
# constraints/mps_top_views.sdc.
views-handoff-top: views-handoff-part
	$(call views_top,$(VIEWS_TOP),$(VIEWS_TOP_FINAL))

# $(1) views folder, $(2) final folder
define views_top
	$(call views_copy,$(2)/mps_top.gds,$(1)/mps_top.gds)
	$(call views_stage,$(1)/mps_top.v,$(call views_top_inputs,$(2)) $(VIEWS_PART)/mps_part_slow.lib,\
	  sha256sum $(2)/mps_top.odb > $(1)/mps_top.source && \
	  $(VIEWS_TOP_ENV) VIEW=netlist IN=$(2)/mps_top.odb OUT=$(1)/mps_top.v \
	  POWER_OUT=$(1)/mps_top.pg.v CELLS_OUT=$(1)/mps_top.cells $(VIEWS_OPENROAD) $(VIEWS_SCRIPT))
	$(call views_stage,$(1)/mps_top.lef,$(call views_top_inputs,$(2)) $(VIEWS_PART)/mps_part_slow.lib,\
	  $(VIEWS_TOP_ENV) VIEW=lef IN=$(2)/mps_top.odb OUT=$(1)/mps_top.lef $(VIEWS_OPENROAD) $(VIEWS_SCRIPT))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_copy,$(2)/mps_top_$(corner).spef,$(1)/mps_top_$(corner).spef))
	$(foreach corner,$(VIEWS_CORNERS),$(call views_top_timing,$(corner),$(1),$(2)))
endef

# $(1) final folder
views_top_inputs = $(VIEWS_TOP_SCRIPTS) $(1)/mps_top.odb $(VIEWS_PART)/mps_part.lef

# $(1) corner, $(2) views folder, $(3) final folder
define views_top_timing
	$(call views_stage,$(2)/mps_top_$(1).lib,$(call views_top_inputs,$(3)) $(VIEWS_PG_PINS) $(VIEWS_PART)/mps_part_$(1).lib \
	  constraints/mps_top_views.sdc $(2)/mps_top_$(1).spef,\
	  $(VIEWS_TOP_ENV) VIEW=$(1) IN=$(3)/mps_top.odb SDC=constraints/mps_top_views.sdc \
	  SPEF=$(2)/mps_top_$(1).spef OUT=$(2)/mps_top_$(1).lib $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) && \
	  python3 $(VIEWS_PG_PINS) $(2)/mps_top_$(1).lib)

endef

# Constraints of each mode, with the files that they source beside them
#
# These source the sign-off command's helper for the budgets' reference
# registers, so each mode is also written resolved for each corner by
# write_sdc, from the hand-off netlist and SPEF. views-check times with the
# resolved files.
views-constraints: views-handoff-top
	$(foreach name,mps_part $(addprefix mps_part_,$(VIEWS_MODES) scan),$(call views_copy,constraints/$(name).sdc,$(VIEWS_PART)/$(name).sdc))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_resolved,mps_part,part,$(mode),$(corner),)))
	$(call views_top_constraints,mps_top)

# $(1) folder under $(VIEWS)
define views_top_constraints
	$(foreach name,mps_top $(addprefix mps_top_,$(VIEWS_MODES) scan),$(call views_copy,constraints/$(name).sdc,$(VIEWS)/$(1)/$(name).sdc))
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  $(call views_resolved,mps_top,top,$(mode),$(corner),$(VIEWS_PART)/mps_part_$(corner).lib,$(1))))
endef

# $(1) design, $(2) level, $(3) mode, $(4) corner, $(5) other inputs, $(6)
# folder under $(VIEWS), if not the design's
define views_resolved
	$(call views_stage,$(VIEWS)/$(or $(6),$(1))/$(1)_$(3)_$(4).sdc,scripts/views/timing.tcl flow/$(2)/settings.tcl \
	  $(wildcard constraints/$(1)*.sdc) $(VIEWS)/$(or $(6),$(1))/$(1).v $(VIEWS)/$(or $(6),$(1))/$(1)_$(4).spef $(5),\
	  env LEVEL=$(2) CORNER=$(4) MODE=$(3) VIEWS=$(VIEWS)/$(or $(6),$(1)) PART_VIEWS=$(VIEWS_PART) PLATFORM_DIR=$(VIEWS_PLATFORM) \
	  SOURCE_SDC=constraints/$(1)_$(3).sdc WRITE_SDC=$(VIEWS)/$(or $(6),$(1))/$(1)_$(3)_$(4).sdc \
	  sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/views/timing.tcl)

endef

# Design revision 2
#
# The changed top's views are written as the top's are, from its own final
# folder into a folder of their own, beside the partition views.
# VIEWS_ROUTE= also takes the changed top as it stands.
VIEWS_ECO := $(VIEWS)/mps_top_eco
VIEWS_ECO_FINAL ?= $(ECO_FINAL)
VIEWS_ECO_ROUTE ?= $(if $(VIEWS_ROUTE),route-eco)

.PHONY: views-handoff-eco views-constraints-eco

views-handoff-eco: views-handoff-part $(VIEWS_ECO_ROUTE)
	$(call views_top,$(VIEWS_ECO),$(VIEWS_ECO_FINAL))

views-constraints-eco: views-handoff-eco
	$(call views_top_constraints,mps_top_eco)

# Read-back
#
# Each view is read once by the tool that takes it: the netlists and SPEF by
# sta at every corner, the partition's views and the top's abstract and
# Liberty by openroad as they link, and the GDS by klayout. The excerpt that
# it writes can go into a run record.
VIEWS_LEVELS := mps_part mps_top mps_top_eco=mps_top

views-check: views
	python3 scripts/views/check_views.py --views $(VIEWS) --levels $(VIEWS_LEVELS) --signoff build/signoff \
	  --platform $(VIEWS_PLATFORM) --threads $(VIEWS_THREADS) --excerpt $(VIEWS)/views_check.txt

# A copy of the views with five faults must fail on each: the top's SPEF
# in place of the partition's, a pin left out of the top's abstract, the
# partition's GDS in place of the top's, VDD as a plain input in the
# partition's typical Liberty, and a pin renamed in the changed top's
# typical Liberty. The rest are links to the views.
VIEWS_FAULTS := $(VIEWS)/selftest

views-check-selftest: views
	@rm -rf $(VIEWS_FAULTS); \
	for folder in mps_part mps_top mps_top_eco; do \
	  mkdir -p $(VIEWS_FAULTS)/$$folder; \
	  ln -s $(abspath $(VIEWS))/$$folder/* $(VIEWS_FAULTS)/$$folder/; \
	done; \
	ln -sf $(abspath $(VIEWS_TOP))/mps_top_slow.spef $(VIEWS_FAULTS)/mps_part/mps_part_slow.spef; \
	rm $(VIEWS_FAULTS)/mps_top/mps_top.lef; \
	sed '/^  PIN scan_in\[3\]$$/,/^  END scan_in\[3\]$$/d' $(VIEWS_TOP)/mps_top.lef > $(VIEWS_FAULTS)/mps_top/mps_top.lef; \
	ln -sf $(abspath $(VIEWS_PART))/mps_part.gds $(VIEWS_FAULTS)/mps_top/mps_top.gds; \
	rm $(VIEWS_FAULTS)/mps_part/mps_part_typ.lib; \
	sed 's/^\( *\)pg_pin("VDD")/\1pin("VDD")/' $(VIEWS_PART)/mps_part_typ.lib > $(VIEWS_FAULTS)/mps_part/mps_part_typ.lib; \
	rm $(VIEWS_FAULTS)/mps_top_eco/mps_top_typ.lib; \
	sed 's/^\( *\)pin("test_mode")/\1pin("test_mode_open")/' $(VIEWS_ECO)/mps_top_typ.lib > $(VIEWS_FAULTS)/mps_top_eco/mps_top_typ.lib; \
	if output=$$(python3 scripts/views/check_views.py --views $(VIEWS_FAULTS) --levels $(VIEWS_LEVELS) --signoff build/signoff \
	    --platform $(VIEWS_PLATFORM) --modes func --corners slow --threads $(VIEWS_THREADS) --excerpt $(VIEWS_FAULTS)/views_check.txt 2>&1); then \
	  echo "$$output"; echo "check_views passed the faulty views"; exit 1; \
	fi; \
	for line in "FAIL timing_mps_part_func_slow: exit" "warnings from 'read_spef'" \
	    "FAIL pins mps_top: LEF and netlist differ in ['scan_in[3]']" \
	    "gds mps_top: top cells mps_part instead of mps_top alone" \
	    "FAIL pins mps_part: typ Liberty's pg_pin groups and LEF's supplies differ in ['VDD']" \
	    "FAIL pins mps_top_eco: typ Liberty and LEF differ in ['test_mode', 'test_mode_open']"; do \
	  grep -F "$$line" <<< "$$output" > /dev/null || { echo "$$output"; echo "check_views did not report: $$line"; exit 1; }; \
	done
	@echo "views-check-selftest: PASS"

# Cell usage of both levels and of the whole block
cell-usage: views-handoff-top
	python3 scripts/cell_usage.py --part $(VIEWS_PART)/mps_part.v $(VIEWS_PART)/mps_part.cells \
	  --top $(VIEWS_TOP)/mps_top.v $(VIEWS_TOP)/mps_top.cells --report $(VIEWS)/cell_usage.txt

# The changed top of design revision 2, with each spare that it takes
# marked with the function from the change's spare_use list
.PHONY: cell-usage-eco

cell-usage-eco: views-handoff-eco
	python3 scripts/cell_usage.py --part $(VIEWS_PART)/mps_part.v $(VIEWS_PART)/mps_part.cells \
	  --top $(VIEWS_ECO)/mps_top.v $(VIEWS_ECO)/mps_top.cells --spare-use $(SPARE_USE) --report $(VIEWS)/cell_usage_eco.txt

# A clean pair of levels must pass, with the partition's cells counted twice
# and its two hold buffers and the top's spare cells told apart from the
# rest. A delay cell, a netlist that disagrees with its database's cell list
# and a gate left unmapped must each fail, and so must the bad spare_use
# cases below.
CELL_USAGE_CASE = python3 scripts/cell_usage.py --part tests/cases/cell_usage_$(1).v tests/cases/cell_usage_$(2).cells \
  --top tests/cases/cell_usage_top.v tests/cases/cell_usage_top.cells

cell-usage-selftest:
	@output=$$($(call CELL_USAGE_CASE,part,part) 2>&1) || { echo "$$output"; echo "cell_usage failed the clean case"; exit 1; }; \
	for line in "block: 27 standard cells, 401.0 um2 without fill" "  hold buffers            4  14.8%" \
	    "  spares                  4  14.8%" "cell_usage: PASS, 42 cells in the block, fill included"; do \
	  grep -F "$$line" <<< "$$output" || { echo "$$output"; echo "cell_usage did not report: $$line"; exit 1; }; \
	done
	$(call cell_usage_rejects,delay,delay,case_part: 1 x sg13g2_dlygate4sd3_1 (removed from the approved list))
	$(call cell_usage_rejects,part,fewer,case_part: sg13g2_buf_1: 4 in the netlist, 3 in the database)
	$(call cell_usage_rejects,unmapped,part,case_part: unmapped logic 'assign q_spare = q_reg & d')
	@output=$$($(call CELL_USAGE_ECO_CASE,top_eco,case) 2>&1) || { echo "$$output"; echo "cell_usage failed the changed case"; exit 1; }; \
	for line in "  spare_c00_or2            sg13g2_or2_1       PAIR_LAST tlast select" \
	    "  spare_c00                    4     2     2"; do \
	  grep -F "$$line" <<< "$$output" || { echo "$$output"; echo "cell_usage did not report: $$line"; exit 1; }; \
	done
	$(call cell_usage_eco_rejects,top_eco,missing,spare_c07_or2: listed in spare_use but not in the changed top)
	$(call cell_usage_eco_rejects,top,case,spare_c00_flop0: listed in spare_use but its outputs drive nothing)
	$(call cell_usage_eco_rejects,top_eco,unlisted,spare_c00_or2: drives a load in the changed top but is not in spare_use)
	@echo "cell-usage-selftest: PASS"

# The changed case takes the cluster's or2 and flop. It must pass with both
# in spare_use. A listed spare that does not exist, a listed spare left open
# and a taken spare that is not listed must each fail.
CELL_USAGE_ECO_CASE = python3 scripts/cell_usage.py --part tests/cases/cell_usage_part.v tests/cases/cell_usage_part.cells \
  --top tests/cases/cell_usage_$(1).v tests/cases/cell_usage_top.cells --spare-use tests/cases/spare_use_$(2).tcl

# $(1) top netlist, $(2) spare_use case, $(3) the line that must be printed
define cell_usage_eco_rejects
	@if output=$$($(call CELL_USAGE_ECO_CASE,$(1),$(2)) 2>&1); then \
	  echo "$$output"; echo "cell_usage passed spare_use_$(2).tcl on cell_usage_$(1).v"; exit 1; \
	fi; \
	grep -F "$(3)" <<< "$$output" || { echo "$$output"; echo "cell_usage did not report: $(3)"; exit 1; }
endef

# $(1) partition netlist, $(2) partition cell list, $(3) the line that must be printed
define cell_usage_rejects
	@if output=$$($(call CELL_USAGE_CASE,$(1),$(2)) 2>&1); then \
	  echo "$$output"; echo "cell_usage passed cell_usage_$(1).v with cell_usage_$(2).cells"; exit 1; \
	fi; \
	grep -F "$(3)" <<< "$$output" || { echo "$$output"; echo "cell_usage did not report: $(3)"; exit 1; }
endef
