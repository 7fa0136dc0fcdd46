# Sustained rate and event-to-count latency, RTL against the final netlists

RATE := build/rate
RATE_JOBS ?= 4
RATE_PERIOD_NS := 8.51
RATE_TOP_NETLIST ?= build/top/final/mps_top.v
RATE_PART_NETLIST ?= build/part/final/mps_part.v
RATE_STDCELL_LIB = $(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RATE_SRAM_LIB = $(PLATFORM_COPY)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
RATE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RATE_RTL := rtl/mps_pkg.sv $(filter-out rtl/mps_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RATE_BENCH := model/mps_model.sv tb/mps_tb.sv tests/cases/rate_probe.sv

# bars of the specification
RATE_MIN_EVENTS := 3500
RATE_MAX_LATENCY := 16

RATE_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -j $(RATE_JOBS) --top-module mps_tb -o mps_tb +define+FUNCTIONAL \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: rate rate-selftest
comma := ,

# The netlist's cells take their functions from the Liberty, and flattening
# each level turns its clock tree's buffers into plain nets, so every flop
# sees the testbench's clk edge with no race between them. The partition stays
# a module of its own, so that its four copies are compiled once. The clock
# gate and the SRAM macro have no function there and take their Verilog
# models.
rate:
	$(call rate_models,$(RATE),$(RATE_TOP_NETLIST),$(RATE_PART_NETLIST),$(RATE_RTL),$(RATE_BENCH))
	$(RATE)/rtl/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) > $(RATE)/logs/workload_rtl.log 2>&1 || true
	$(RATE)/final/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) > $(RATE)/logs/workload_final.log 2>&1 || true
	@$(call rate_report,$(RATE)/logs/workload_rtl.log $(RATE)/logs/workload_final.log)

# Both benches of one design, RTL and final netlist
# $(1) folder, $(2) top netlist, $(3) partition netlist, $(4) RTL, $(5) bench
define rate_models
	@mkdir -p $(1)/logs
	@for file in $(2) $(3) $(RATE_STDCELL_LIB) $(RATE_SRAM_LIB) $(RATE_SRAM_MODELS) $(4) $(5); do \
	  [ -f $$file ] || { echo "rate: $$file is missing"; exit 1; }; \
	done
	$(call rate_clock_gate,$(1))
	yosys -q -l $(1)/logs/netlist.log -p " \
	  read_liberty -ignore_miss_func $(RATE_STDCELL_LIB); \
	  read_liberty -lib $(RATE_SRAM_LIB); \
	  read_verilog $(3) $(2); \
	  hierarchy -top mps_top; \
	  setattr -mod -set keep_hierarchy 1 mps_part; \
	  flatten; \
	  opt_clean -purge; \
	  write_verilog -noattr $(1)/mps_top_final.v"

	$(RATE_VERILATOR) -Mdir $(1)/rtl $(4) $(RATE_SRAM_MODELS) $(1)/sg13g2_lgcp_1.v $(5) \
	  > $(1)/logs/build_rtl.log 2>&1 || { tail -20 $(1)/logs/build_rtl.log; exit 1; }
	$(RATE_VERILATOR) -Mdir $(1)/final $(1)/mps_top_final.v $(RATE_SRAM_MODELS) $(1)/sg13g2_lgcp_1.v $(5) \
	  > $(1)/logs/build_final.log 2>&1 || { tail -20 $(1)/logs/build_final.log; exit 1; }

endef

# Each log must end in BENCH PASS and meet both bars; a slow log, a failed
# run and a run without the probe's figure must each be rejected. Held to
# release 1.2's rate, a log that meets the bars at another rate must fail,
# and so must a PAIR_LAST run whose bench never set PAIR_LAST.
rate-selftest:
	@$(call rate_report,tests/cases/rate_workload_pass.txt)
	$(call rate_rejects,rate_workload_slow.txt,rate 3412 below $(RATE_MIN_EVENTS) events per kcycle)
	$(call rate_rejects,rate_workload_late.txt,latency 19 above $(RATE_MAX_LATENCY) cycles)
	$(call rate_rejects,rate_workload_fail.txt,did not end in BENCH PASS)
	$(call rate_rejects,rate_workload_noprobe.txt,no event_to_count_cycles figure)
	@$(call rate_report,tests/cases/rate_workload_pass.txt,$(RATE_ECO_EVENTS))
	$(call rate_rejects,rate_workload_changed.txt,rate 3702$(comma) not the $(RATE_ECO_EVENTS) events per kcycle,$(RATE_ECO_EVENTS))
	$(call rate_rejects,rate_workload_pair_last.txt,no '$(RATE_PAIR_LAST_LINE)' line,$(RATE_ECO_EVENTS),$(RATE_PAIR_LAST_LINE))
	@echo "rate-selftest: PASS"

# The latch is open while CLK is low and GCLK = CLK & latched GATE, as in
# the bench runner.
# $(1) folder
define rate_clock_gate
	@printf '%s\n' 'module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);' \
	  '  reg latched;' \
	  '  always_latch begin' \
	  '    if (!CLK) latched = GATE;' \
	  '  end' \
	  '  assign GCLK = CLK & latched;' \
	  'endmodule' > $(1)/sg13g2_lgcp_1.v
endef

# $(1) workload logs, printed as a table; fails on any that misses a bar,
# with $(2) on any whose rate is not exactly $(2), and with $(3) on a log
# whose name holds pair_last without the line $(3), or another log with it
define rate_report
	failed=0; \
	printf '%-46s %14s %16s %s\n' log events/kcycle event-to-count result; \
	for log in $(1); do \
	  rate=$$(sed -n 's/^FIGURE sustained_events_per_kcycle \([0-9]*\)$$/\1/p' $$log | tail -n 1); \
	  latency=$$(sed -n 's/^FIGURE event_to_count_cycles \([0-9]*\)$$/\1/p' $$log | tail -n 1); \
	  problem=""; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | grep -v '^RATE PROBE' | grep -v '^FIGURE event_to_count' | tail -n 1)" != "BENCH PASS" ] || \
	     grep -qE 'BENCH FAIL|%Error|Assertion failed|RATE PROBE FAIL' $$log; then \
	    problem="did not end in BENCH PASS"; \
	  elif [ -z "$$rate" ]; then \
	    problem="no sustained_events_per_kcycle figure"; \
	  elif [ -z "$$latency" ]; then \
	    problem="no event_to_count_cycles figure"; \
	  elif [ $$rate -lt $(RATE_MIN_EVENTS) ]; then \
	    problem="rate $$rate below $(RATE_MIN_EVENTS) events per kcycle"; \
	  elif [ $$latency -gt $(RATE_MAX_LATENCY) ]; then \
	    problem="latency $$latency above $(RATE_MAX_LATENCY) cycles"; \
	  elif [ -n "$(2)" ] && [ $$rate -ne $(2) ]; then \
	    problem="rate $$rate, not the $(2) events per kcycle of release 1.2"; \
	  elif [ -n "$(3)" ] && [ "$${log/pair_last/}" != "$$log" ] && ! grep -qF "$(3)" $$log; then \
	    problem="no '$(3)' line"; \
	  elif [ -n "$(3)" ] && [ "$${log/pair_last/}" = "$$log" ] && grep -qF "$(3)" $$log; then \
	    problem="'$(3)' without the plusarg"; \
	  fi; \
	  printf '%-46s %14s %16s %s\n' $$log "$${rate:--}" "$${latency:--}" "$${problem:-PASS}"; \
	  [ -z "$$problem" ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "rate: FAIL"; exit 1; }; \
	echo "rate: PASS"
endef

# $(1) case in tests/cases, $(2) the reason that the report must print,
# $(3) the exact rate and $(4) the PAIR_LAST line, if any
define rate_rejects
	@if output=$$($(call rate_report,tests/cases/$(1),$(3),$(4)) 2>&1); then \
	  echo "$$output"; echo "rate passed tests/cases/$(1)"; exit 1; \
	fi; \
	grep -F "$(2)" <<< "$$output" > /dev/null || { echo "$$output"; echo "rate did not report: $(2)"; exit 1; }
endef

# Design revision 2
#
# The changed top runs on the bench of its own sources (rtl, model and tb
# under ECO_SRC, as their design.json lists them), with PAIR_LAST clear and
# with it set by the bench's plusarg. The pair marker only adds tlast beats,
# so each run must give exactly release 1.2's rate. The bench prints
# RATE_PAIR_LAST_LINE when the plusarg takes effect, so a plusarg that the
# bench ignores fails too.
ECO_SRC ?= build/eco/src
RATE_ECO := $(RATE)/eco
RATE_ECO_TOP_NETLIST ?= $(ECO_FINAL)/mps_top.v
RATE_ECO_EVENTS := 3746
RATE_PAIR_LAST := +pair_last
RATE_PAIR_LAST_LINE := workload with PAIR_LAST set

# one file list of the copy's design.json, whose paths start at the project
# root, as the checkout's do
# $(1) the list's keys, as a Python subscript
eco_sources = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))$(1))' $(ECO_SRC)/design.json 2>/dev/null)

.PHONY: rate-eco

rate-eco:
	@[ -f $(ECO_SRC)/design.json ] || { echo "rate: $(ECO_SRC)/design.json is missing"; exit 1; }
	$(call rate_models,$(RATE_ECO),$(RATE_ECO_TOP_NETLIST),$(RATE_PART_NETLIST),\
	  $(call eco_sources,["files"]),$(call eco_sources,["bench"]["files"]) tests/cases/rate_probe.sv)
	$(RATE_ECO)/rtl/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) > $(RATE_ECO)/logs/workload_rtl.log 2>&1 || true
	$(RATE_ECO)/rtl/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) $(RATE_PAIR_LAST) \
	  > $(RATE_ECO)/logs/workload_rtl_pair_last.log 2>&1 || true
	$(RATE_ECO)/final/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) > $(RATE_ECO)/logs/workload_final.log 2>&1 || true
	$(RATE_ECO)/final/mps_tb +test=workload +period_ns=$(RATE_PERIOD_NS) $(RATE_PAIR_LAST) \
	  > $(RATE_ECO)/logs/workload_final_pair_last.log 2>&1 || true
	@$(call rate_report,$(addprefix $(RATE_ECO)/logs/workload_,rtl.log rtl_pair_last.log final.log final_pair_last.log),\
	  $(RATE_ECO_EVENTS),$(RATE_PAIR_LAST_LINE))
