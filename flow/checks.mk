# Own checks of the targets that sign-off does not measure: flat timing and
# clock insertion across the levels, hold-buffer area, plain channels and the
# IR drop of both levels together

PART_FINAL ?= build/part/final
TOP_FINAL ?= build/top/final
SIGNOFF_PART ?= build/signoff/mps_part
SIGNOFF_TOP ?= build/signoff/mps_top
CHECKS_OUT ?= build/checks
CHECK_THREADS := 4
STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Flat netlists and parasitics of both levels. In a SPEF path, % stands for
# the corner. Sign-off's own extraction can stand in for the flow's, for
# example FLAT_PART_SPEF=$(SIGNOFF_PART)/parasitics/%.spef with
# FLAT_SPEF_CORNERS="slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C".
FLAT_PART_NETLIST ?= $(PART_FINAL)/mps_part.v
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/mps_top.v
FLAT_PART_SPEF ?= build/part/views/mps_part_%.spef
FLAT_TOP_SPEF ?= $(TOP_FINAL)/mps_top_%.spef
FLAT_SPEF_CORNERS ?= slow=slow typ=typ fast=fast
FLAT_PARTS := u_part0 u_part1 u_part2 u_part3
# The flow and sign-off read the platform's Liberty (revision 0.1.3), here
# its restricted copy. The kit's own, in
# $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib, is a later revision and
# times the partition 0.17 ns slower.
FLAT_CELL_LIBS ?= build/platform/ihp-sg13g2/lib
FLAT_CORNERS ?= slow typ fast
FLAT_MODES ?= func shift capture

.PHONY: flat-timing flat-timing-part clock-insertion hold-area channels ir-sum \
  flat-timing-selftest clock-insertion-selftest hold-area-selftest channels-selftest ir-sum-selftest

# One sta session for each mode and corner. Every session runs, and the
# target fails if any of them printed a FAIL or printed no verdict.
# $(1) name, $(2) corners, $(3) modes, $(4) environment, in which $$corner,
# $$mode and $$spef_corner are set
define flat_sessions
	@mkdir -p $(CHECKS_OUT); \
	status=0; \
	for corner in $(2); do \
	  spef_corner=$$corner; \
	  for pair in $(FLAT_SPEF_CORNERS); do \
	    [ "$${pair%%=*}" = "$$corner" ] && spef_corner=$${pair#*=}; \
	  done; \
	  for mode in $(3); do \
	    log=$(CHECKS_OUT)/$(1)_$${mode}_$$corner.log; \
	    env CELL_LIBS=$(FLAT_CELL_LIBS) CORNER=$$corner MODE=$$mode REPORT=$(CHECKS_OUT)/$(1)_$${mode}_$$corner.rpt $(4) \
	      $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |^clock insertion' $$log || { tail -5 $$log; status=1; }; \
	    if grep -q '^Error' $$log; then echo "FAIL $(1) ($$mode $$corner): sta stopped, see $$log"; status=1; fi; \
	  done; \
	done; \
	exit $$status
endef

# Flat timing of the top with the four partitions as their own netlists
flat-timing:
	$(call flat_sessions,flat_timing,$(FLAT_CORNERS),$(FLAT_MODES),\
	  DESIGN=mps_top CHECKS=timing SDC=constraints/mps_top_$$mode.sdc \
	  NETLISTS="$(FLAT_PART_NETLIST) $(FLAT_TOP_NETLIST)" SPEF=$(subst %,$$spef_corner,$(FLAT_TOP_SPEF)) \
	  BLOCKS="$(FLAT_PARTS)" BLOCK_SPEF=$(subst %,$$spef_corner,$(FLAT_PART_SPEF)))

# The partition alone, which must give the partition's own slack
flat-timing-part:
	$(call flat_sessions,flat_timing_part,$(FLAT_CORNERS),$(FLAT_MODES),\
	  DESIGN=mps_part CHECKS="timing insertion" SDC=constraints/mps_part_$$mode.sdc \
	  NETLISTS=$(FLAT_PART_NETLIST) SPEF=$(subst %,$$spef_corner,$(FLAT_PART_SPEF)))

# Insertion delay and skew of clk at every flop and SRAM clock pin. The test
# modes run the same tree from the same port, so the functional mode covers it.
clock-insertion:
	$(call flat_sessions,clock_insertion,$(FLAT_CORNERS),func,\
	  DESIGN=mps_top CHECKS=insertion SDC=constraints/mps_top_func.sdc \
	  NETLISTS="$(FLAT_PART_NETLIST) $(FLAT_TOP_NETLIST)" SPEF=$(subst %,$$spef_corner,$(FLAT_TOP_SPEF)) \
	  BLOCKS="$(FLAT_PARTS)" BLOCK_SPEF=$(subst %,$$spef_corner,$(FLAT_PART_SPEF)))

# The cases are two copies of a one-flop partition, read as in the real run.
# Their parasitics are written by tests/cases/flat_case_spef.py.
FLAT_CASES := $(CHECKS_OUT)/cases

.PHONY: flat-cases
flat-cases:
	python3 tests/cases/flat_case_spef.py $(FLAT_CASES)

# $(1) check, $(2) top SPEF, $(3) SDC, $(4) checks, $(5) the line that must be printed
define flat_case
	@mkdir -p $(CHECKS_OUT); \
	if output=$$(env CELL_LIBS=$(FLAT_CELL_LIBS) DESIGN=flat_case_top CORNER=slow MODE=case CHECKS="$(4)" SDC=tests/cases/$(3) \
	    NETLISTS=tests/cases/flat_case.v SPEF=$(FLAT_CASES)/$(2) BLOCKS="u_part0 u_part1" \
	    BLOCK_SPEF=$(FLAT_CASES)/flat_case_part.spef REPORT=$(CHECKS_OUT)/flat_case.rpt \
	    $(STA) scripts/flat_timing.tcl 2>&1); then \
	  echo "$$output"; echo "$(1) passed $(2) with tests/cases/$(3)"; exit 1; \
	fi; \
	grep -F "$(5)" <<< "$$output" || { echo "$$output"; echo "$(1) did not report: $(5)"; exit 1; }
endef

# A clean case must pass. A long top wire between the partitions must fail
# setup, which shows that the top's part of a net that crosses into a
# partition is counted. An unmatched SDC object and a net left out of the
# top's SPEF must fail too.
flat-timing-selftest: platform flat-cases
	@mkdir -p $(CHECKS_OUT)
	@env CELL_LIBS=$(FLAT_CELL_LIBS) DESIGN=flat_case_top CORNER=slow MODE=case CHECKS=timing SDC=tests/cases/flat_case.sdc \
	  NETLISTS=tests/cases/flat_case.v SPEF=$(FLAT_CASES)/flat_case_top.spef BLOCKS="u_part0 u_part1" \
	  BLOCK_SPEF=$(FLAT_CASES)/flat_case_part.spef REPORT=$(CHECKS_OUT)/flat_case.rpt \
	  $(STA) scripts/flat_timing.tcl
	$(call flat_case,flat_timing,flat_case_top_long_link.spef,flat_case.sdc,timing,FAIL flat timing (case slow): setup -)
	$(call flat_case,flat_timing,flat_case_top.spef,flat_case_unmatched.sdc,timing,FAIL constraints (case slow): 2 warnings)
	$(call flat_case,flat_timing,flat_case_top_no_link.spef,flat_case.sdc,timing,FAIL annotation (case slow): 0 loaded drivers without parasitics, 1 partly annotated, first: u_part0/drive/X)
	@echo "flat-timing-selftest: PASS"

# A clock wire that reaches one partition 0.8 ns late must fail the skew.
# The corner loop is then run as clock-insertion runs it, with the top's
# typical SPEF left out. The typical session must fail the target, and the
# slow and fast sessions must still run and pass.
clock-insertion-selftest: platform flat-cases
	$(call flat_case,clock_insertion,flat_case_top_late_clock.spef,flat_case.sdc,insertion,FAIL clock skew (case slow): spread 0.7)
	@rm -rf $(FLAT_CASE_CORNERS); mkdir -p $(FLAT_CASE_CORNERS); \
	for corner in slow fast; do cp $(FLAT_CASES)/flat_case_top.spef $(FLAT_CASE_CORNERS)/flat_case_top_$$corner.spef; done; \
	if output=$$($(MAKE) --no-print-directory flat-case-corners FLAT_SPEF_CORNERS= 2>&1); then \
	  echo "$$output"; echo "clock_insertion passed without the typical SPEF"; exit 1; \
	fi; \
	for line in "PASS clock skew (case slow)" "FAIL inputs (case typ): missing $(FLAT_CASE_CORNERS)/flat_case_top_typ.spef" \
	    "PASS clock skew (case fast)"; do \
	  grep -F "$$line" <<< "$$output" > /dev/null || { echo "$$output"; echo "clock_insertion did not report: $$line"; exit 1; }; \
	done
	@echo "clock-insertion-selftest: PASS"

# The case's sessions at every corner, each with its own top SPEF
FLAT_CASE_CORNERS := $(FLAT_CASES)/corners

.PHONY: flat-case-corners
flat-case-corners:
	$(call flat_sessions,flat_case,$(FLAT_CORNERS),case,\
	  DESIGN=flat_case_top CHECKS=insertion SDC=tests/cases/flat_case.sdc NETLISTS=tests/cases/flat_case.v \
	  SPEF=$(FLAT_CASE_CORNERS)/flat_case_top_$$spef_corner.spef BLOCKS="u_part0 u_part1" \
	  BLOCK_SPEF=$(FLAT_CASES)/flat_case_part.spef)

# hold buffers at each level
hold-area:
	$(call hold_area,$(PART_FINAL)/mps_part.odb $(TOP_FINAL)/mps_top.odb)

# $(1) databases
define hold_area
	@status=0; \
	for db in $(1); do \
	  output=$$(DB=$$db $(CHECK_OPENROAD) scripts/hold_area.tcl 2>&1) || status=1; \
	  grep -E '^(PASS|FAIL) ' <<< "$$output" || { echo "$$output"; status=1; }; \
	done; \
	exit $$status
endef

# Three hold buffers among four cells must fail, fill left out.
hold-area-selftest:
	@if output=$$(LEFS="$(KIT_LEFS)" DEF=tests/cases/hold_area_heavy.def $(CHECK_OPENROAD) scripts/hold_area.tcl 2>&1); then \
	  echo "$$output"; echo "hold_area passed tests/cases/hold_area_heavy.def"; exit 1; \
	fi; \
	grep -F "FAIL hold area (hold_area_case): 3 hold buffers, 21.8 um2 of 134.3 um2" <<< "$$output" || \
	  { echo "$$output"; echo "hold_area did not count the three hold buffers"; exit 1; }
	@echo "hold-area-selftest: PASS"

# plain channels between the partitions
channels:
	$(call channels,$(TOP_FINAL)/mps_top.odb)

# $(1) top database
define channels
	@status=0; \
	output=$$(DB=$(1) $(CHECK_OPENROAD) scripts/channels.tcl 2>&1) || status=1; \
	grep -E '^(gap|PASS|FAIL) ' <<< "$$output" || { echo "$$output"; status=1; }; \
	exit $$status
endef

# A 60 um channel without rows must fail, and the rows' 60 um spine must not.
channels-selftest:
	@if output=$$(LEFS="$(KIT_LEFS) tests/cases/channels_part.lef" DEF=tests/cases/channels_wide.def \
	    $(CHECK_OPENROAD) scripts/channels.tcl 2>&1); then \
	  echo "$$output"; echo "channels passed tests/cases/channels_wide.def"; exit 1; \
	fi; \
	grep -F "FAIL channels: wider than 40.0 um: u_part2 to u_part3 (60.00 um)" <<< "$$output" || \
	  { echo "$$output"; echo "channels did not reject the 60 um channel alone"; exit 1; }
	@echo "channels-selftest: PASS"

# IR drop of both levels, rail by rail
ir-sum:
	@python3 scripts/ir_sum.py part=$(SIGNOFF_PART) top=$(SIGNOFF_TOP)

# 2.0% in the partition and 1.5% at the top must fail VDD.
ir-sum-selftest:
	@if output=$$(python3 scripts/ir_sum.py part=tests/cases/ir_sum_part top=tests/cases/ir_sum_top 2>&1); then \
	  echo "$$output"; echo "ir_sum passed 3.5% on VDD"; exit 1; \
	fi; \
	grep -F "FAIL ir sum: VDD 3.500%, VSS 1.500% over the levels, limit 3% (VDD over)" <<< "$$output" || \
	  { echo "$$output"; echo "ir_sum did not fail VDD"; exit 1; }
	@echo "ir-sum-selftest: PASS"

# Design revision 2
#
# The metal-only change of the routed base layers writes its final files
# under build/eco/final with the top's own names, and the partitions stay
# as they are. Each check here runs as its revision 1 counterpart does, with
# the changed top in place of the top. ECO_LAYOUT= takes the databases as they
# stand and runs no layout stage.
ECO_FINAL ?= build/eco/final
SIGNOFF_ECO ?= build/signoff/mps_top_eco
ECO_LAYOUT ?= route-part route-eco
FLAT_ECO_NETLIST ?= $(ECO_FINAL)/mps_top.v
FLAT_ECO_SPEF ?= $(ECO_FINAL)/mps_top_%.spef

.PHONY: check-cells-final-eco flat-timing-eco clock-insertion-eco hold-area-eco channels-eco ir-sum-eco

check-cells-final-eco: $(ECO_LAYOUT)
	python3 scripts/check_cells.py $(ECO_FINAL)/mps_top.v --top mps_top --allow mps_part \
	  --report $(CHECKS_OUT)/eco_cell_usage.txt

flat-timing-eco:
	$(call flat_sessions,flat_timing_eco,$(FLAT_CORNERS),$(FLAT_MODES),\
	  DESIGN=mps_top CHECKS=timing SDC=constraints/mps_top_$$mode.sdc \
	  NETLISTS="$(FLAT_PART_NETLIST) $(FLAT_ECO_NETLIST)" SPEF=$(subst %,$$spef_corner,$(FLAT_ECO_SPEF)) \
	  BLOCKS="$(FLAT_PARTS)" BLOCK_SPEF=$(subst %,$$spef_corner,$(FLAT_PART_SPEF)))

clock-insertion-eco:
	$(call flat_sessions,clock_insertion_eco,$(FLAT_CORNERS),func,\
	  DESIGN=mps_top CHECKS=insertion SDC=constraints/mps_top_func.sdc \
	  NETLISTS="$(FLAT_PART_NETLIST) $(FLAT_ECO_NETLIST)" SPEF=$(subst %,$$spef_corner,$(FLAT_ECO_SPEF)) \
	  BLOCKS="$(FLAT_PARTS)" BLOCK_SPEF=$(subst %,$$spef_corner,$(FLAT_PART_SPEF)))

hold-area-eco:
	$(call hold_area,$(PART_FINAL)/mps_part.odb $(ECO_FINAL)/mps_top.odb)

channels-eco:
	$(call channels,$(ECO_FINAL)/mps_top.odb)

ir-sum-eco:
	@python3 scripts/ir_sum.py part=$(SIGNOFF_PART) top_eco=$(SIGNOFF_ECO)

# Spare cells
#
# The tables of the integration notes come from the placed databases, and
# each spare that revision 2 takes is marked with its function from the
# change's spare_use list, once the changed top shows it driving a load.
SPARE_USE ?= eco/revision2.tcl
SPARE_DOC ?= doc
SPARE_CASES := $(CHECKS_OUT)/spare_list

.PHONY: spare-list spare-list-selftest

spare-list:
	python3 scripts/spare_list.py --part build/part/pnr/7_dpl.odb --top build/top/pnr/7_dpl.odb \
	  --eco $(ECO_FINAL)/mps_top.odb --use $(SPARE_USE) \
	  --rst $(SPARE_DOC)/spare_clusters.rst --csv $(SPARE_DOC)/spare_cells.csv

# A one-cluster case whose or2 and flop are taken must pass with both
# listed. A listed spare that does not exist, a listed spare left open and
# a taken spare that is not listed must each fail.
SPARE_LIST_CASE = python3 scripts/spare_list.py --part tests/cases/spare_list_placed.def \
  --top tests/cases/spare_list_placed.def --eco tests/cases/spare_list_$(1).def --use tests/cases/spare_use_$(2).tcl \
  --rst $(SPARE_CASES)/spare_clusters.rst --csv $(SPARE_CASES)/spare_cells.csv

spare-list-selftest:
	@mkdir -p $(SPARE_CASES)
	@output=$$($(call SPARE_LIST_CASE,eco,case) 2>&1) || { echo "$$output"; echo "spare_list failed the clean case"; exit 1; }; \
	for line in "spare_c00_or2,sg13g2_or2_1,0.00,0.00,R0,high,PAIR_LAST tlast select" \
	    "spare_c00_flop0,sg13g2_sdfrbp_1,2.88,0.00,R0,low,DRAIN_DELAY.PAIR_LAST register"; do \
	  grep -F "$$line" $(SPARE_CASES)/spare_cells.csv || { echo "$$output"; echo "spare_list did not write: $$line"; exit 1; }; \
	done
	$(call spare_list_rejects,eco,missing,spare_c07_or2: listed in spare_use but not in the changed top)
	$(call spare_list_rejects,placed,case,spare_c00_flop0: listed in spare_use but its outputs drive nothing)
	$(call spare_list_rejects,eco,unlisted,spare_c00_or2: drives a load in the changed top but is not in spare_use)
	@echo "spare-list-selftest: PASS"

# $(1) changed case, $(2) spare_use case, $(3) the line that must be printed
define spare_list_rejects
	@if output=$$($(call SPARE_LIST_CASE,$(1),$(2)) 2>&1); then \
	  echo "$$output"; echo "spare_list passed spare_use_$(2).tcl on spare_list_$(1).def"; exit 1; \
	fi; \
	grep -F "$(3)" <<< "$$output" || { echo "$$output"; echo "spare_list did not report: $(3)"; exit 1; }
endef
