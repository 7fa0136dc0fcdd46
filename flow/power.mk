# Sign-off power split by class, unit and register group, and the register
# groups' load activity on the RTL workload run

POWER_OUT ?= build/power
POWER_PROBE ?= $(POWER_OUT)/activity/activity.tsv

.PHONY: power-activity power-breakdown power-breakdown-selftest

power-activity:
	ACTIVITY_BUILD=$(POWER_OUT)/activity bash scripts/power/activity.sh

power-breakdown:
	@python3 scripts/power_breakdown.py $(SIGNOFF_TOP)/power/instances.tsv $(SIGNOFF_PART)/power/instances.tsv \
	  $(if $(wildcard $(POWER_PROBE)),--probe $(POWER_PROBE))

# Copies of both sign-off folders with one file spoiled at a time: a
# partition table cut short, a power figure that is not a number, and a
# missing activity file must each be rejected. The cut table's message names
# the build's own figures, so its level and its closing words are matched.
POWER_SELFTEST := $(POWER_OUT)/selftest
comma := ,

power-breakdown-selftest:
	@rm -rf $(POWER_SELFTEST)
	@for pair in mps_top=$(SIGNOFF_TOP) mps_part=$(SIGNOFF_PART); do \
	  level=$${pair%%=*}; \
	  source=$$(realpath $${pair#*=}); \
	  mkdir -p $(POWER_SELFTEST)/$$level/power; \
	  for item in report.json activity layout power/power.tcl power/instances.tsv; do \
	    ln -s $$source/$$item $(POWER_SELFTEST)/$$level/$$item; \
	  done; \
	done
	@rm $(POWER_SELFTEST)/mps_part/power/instances.tsv
	@head -n 20000 $$(realpath $(SIGNOFF_PART))/power/instances.tsv > $(POWER_SELFTEST)/mps_part/power/instances.tsv
	$(call power_rejects,FAIL partition: ,partition)
	$(call power_rejects,mW$(comma) more than 0.5%,partition)
	@cp $$(realpath $(SIGNOFF_PART))/power/instances.tsv $(POWER_SELFTEST)/mps_part/power/instances.tsv
	@rm $(POWER_SELFTEST)/mps_top/power/instances.tsv
	@sed '100s/\t[^\t]*$$/\tnone/' $$(realpath $(SIGNOFF_TOP))/power/instances.tsv > $(POWER_SELFTEST)/mps_top/power/instances.tsv
	$(call power_rejects,mps_top/power/instances.tsv$(comma) line 100: unparsed power,top)
	@cp $$(realpath $(SIGNOFF_TOP))/power/instances.tsv $(POWER_SELFTEST)/mps_top/power/instances.tsv
	@rm $(POWER_SELFTEST)/mps_top/activity
	$(call power_rejects,selftest/mps_top/activity/activity.tcl,top)
	@echo "power-breakdown-selftest: PASS"

# $(1) text that the failure must print, $(2) the spoiled level
define power_rejects
	@if output=$$(python3 scripts/power_breakdown.py $(POWER_SELFTEST)/mps_top/power/instances.tsv \
	    $(POWER_SELFTEST)/mps_part/power/instances.tsv 2>&1); then \
	  echo "$$output"; echo "power_breakdown passed a spoiled $(2) folder"; exit 1; \
	fi; \
	grep -F "$(1)" <<< "$$output" || { echo "$$output"; echo "power_breakdown did not report: $(1)"; exit 1; }
endef
