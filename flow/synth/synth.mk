# ORFS synthesis of both levels

# A level is synthesized again when the digest of its RTL, settings, scripts,
# SDC and platform changes, whatever the files' dates say.
# yosys-slang writes a black box's parameters, its genvars among them, onto
# each instance, and OpenROAD's Verilog reader rejects them. No cell in the
# netlist takes a parameter, so we drop every such block from the copy.
# $(1) level, $(2) top module, $(3) ORFS target under the results folder
define synthesize
	@set -eo pipefail; \
	folder=build/$(1)/synth; \
	results=$$folder/results/ihp-sg13g2/$(2)/base; \
	digest=$$(sha256sum flow/synth/synth.mk rtl/*.sv flow/synth/$(1).mk $(wildcard flow/synth/$(1)_*.tcl) \
	  constraints/$(2).sdc \
	  $(PLATFORM_COPY).sha256 | sha256sum | cut -d' ' -f1); \
	if [ -f $$folder/$(2).v ] && [ "$$digest" = "$$(cat $$folder/inputs.sha256 2>/dev/null)" ]; then \
	  echo "synth-$(1): $$folder/$(2).v is up to date"; \
	  exit 0; \
	fi; \
	rm -f $$folder/$(2).v $$folder/inputs.sha256; \
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk clean_synth; \
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/$(1).mk $(CURDIR)/$$results/$(3); \
	perl -0pe 's/[ \t]*#\((?:[^()]|\([^()]*\))*\)(?=\s+\\?\S+\s*\()//g' \
	  $$results/1_2_yosys.v > $$folder/$(2).v; \
	echo $$digest > $$folder/inputs.sha256; \
	echo "synth-$(1): wrote $$folder/$(2).v"
endef

synth-part: platform
	$(call synthesize,part,mps_part,1_synth.odb)

# Top
#
# The top's layout is made from the base layers' netlist, whose RTL is
# rtl/ with eco/base.patch, and eco/revision1.tcl then brings the routed
# layout to rtl/ with metal only. The copy is synthesized from inside its
# folder, so that the netlist's source attributes read rtl/ as they did when
# the base layers were laid out, and its stages keep their digests. The
# netlist must equal the base layers' byte for byte, else a new top would be
# laid out and still pass as a metal-only change.
# The partition has no LEF until its abstract is written, so the top stops
# at the Yosys netlist.
BASE_SRC := build/top/base
BASE_PATCH := eco/base.patch
BASE_DIGEST := eco/base.sha256

.PHONY: base-src synth-reference
base-src:
	@set -eo pipefail; \
	digest=$$(sha256sum $(BASE_PATCH) flow/synth/synth.mk rtl/*.sv | sha256sum | cut -d' ' -f1); \
	if [ -d $(BASE_SRC)/rtl ] && [ "$$digest" = "$$(cat $(BASE_SRC).sha256 2>/dev/null)" ]; then \
	  echo "base-src: $(BASE_SRC) is up to date"; \
	  exit 0; \
	fi; \
	rm -rf $(BASE_SRC) $(BASE_SRC).sha256; \
	mkdir -p $(BASE_SRC); \
	cp -r rtl $(BASE_SRC)/; \
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(BASE_SRC) < $(BASE_PATCH); \
	echo $$digest > $(BASE_SRC).sha256

synth-top: platform base-src
	$(call synthesize_top,synth-top,build/top/synth,flow/synth/top_base.mk,$(BASE_SRC)/rtl/*.sv $(BASE_DIGEST),$(BASE_SRC),$(BASE_DIGEST))

# The reference netlist of revision 1, from rtl/ itself, for sign-off's
# equivalence and RTL checks. It is never placed.
synth-reference: platform
	$(call synthesize_top,synth-reference,build/reference/synth,flow/synth/reference.mk,rtl/*.sv,.,)

# Every netlist of the top, revision 2's among them (flow/eco.mk), is made
# with top.mk's settings and written only when the digest of its inputs
# changes. With a digest file given, the netlist must have that digest.
# $(1) target, $(2) folder, $(3) settings, $(4) RTL and other inputs,
# $(5) folder that ORFS runs in, $(6) digest file or nothing
define synthesize_top
	@set -eo pipefail; \
	folder=$(2); \
	results=$$folder/results/ihp-sg13g2/mps_top/base; \
	digest=$$(sha256sum flow/synth/synth.mk flow/synth/top.mk $(3) flow/synth/top_registers.tcl $(4) \
	  constraints/mps_top.sdc $(PLATFORM_COPY).sha256 | sha256sum | cut -d' ' -f1); \
	if [ -f $$folder/mps_top.v ] && [ "$$digest" = "$$(cat $$folder/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(1): $$folder/mps_top.v is up to date"; \
	  exit 0; \
	fi; \
	rm -f $$folder/mps_top.v $$folder/inputs.sha256; \
	(cd $(5) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(3) clean_synth && \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(3) $(CURDIR)/$$results/1_2_yosys.v); \
	perl -0pe 's/[ \t]*#\((?:[^()]|\([^()]*\))*\)(?=\s+\\?\S+\s*\()//g' \
	  $$results/1_2_yosys.v > $$folder/mps_top.v.new; \
	pinned="$(6)"; \
	if [ -n "$$pinned" ] && [ "$$(sha256sum < $$folder/mps_top.v.new | cut -d' ' -f1)" != "$$(cut -d' ' -f1 $$pinned)" ]; then \
	  echo "$(1): the netlist differs from the base layers' ($$pinned), left in $$folder/mps_top.v.new"; \
	  exit 1; \
	fi; \
	mv $$folder/mps_top.v.new $$folder/mps_top.v; \
	echo $$digest > $$folder/inputs.sha256; \
	echo "$(1): wrote $$folder/mps_top.v"
endef

