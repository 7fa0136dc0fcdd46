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
	@set -eo pipefail; \
	folder=build/top/synth; \
	results=$$folder/results/ihp-sg13g2/mps_top/base; \
	digest=$$(sha256sum flow/synth/synth.mk $(BASE_SRC)/rtl/*.sv $(BASE_DIGEST) flow/synth/top.mk flow/synth/top_base.mk \
	  flow/synth/top_registers.tcl constraints/mps_top.sdc $(PLATFORM_COPY).sha256 | sha256sum | cut -d' ' -f1); \
	if [ -f $$folder/mps_top.v ] && [ "$$digest" = "$$(cat $$folder/inputs.sha256 2>/dev/null)" ]; then \
	  echo "synth-top: $$folder/mps_top.v is up to date"; \
	  exit 0; \
	fi; \
	rm -f $$folder/mps_top.v $$folder/inputs.sha256; \
	(cd $(BASE_SRC) && $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/top_base.mk clean_synth && \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/top_base.mk $(CURDIR)/$$results/1_2_yosys.v); \
	perl -0pe 's/[ \t]*#\((?:[^()]|\([^()]*\))*\)(?=\s+\\?\S+\s*\()//g' \
	  $$results/1_2_yosys.v > $$folder/mps_top.v.new; \
	if [ "$$(sha256sum < $$folder/mps_top.v.new | cut -d' ' -f1)" != "$$(cut -d' ' -f1 $(BASE_DIGEST))" ]; then \
	  echo "synth-top: the netlist differs from the base layers' ($(BASE_DIGEST)), left in $$folder/mps_top.v.new"; \
	  exit 1; \
	fi; \
	mv $$folder/mps_top.v.new $$folder/mps_top.v; \
	echo $$digest > $$folder/inputs.sha256; \
	echo "synth-top: wrote $$folder/mps_top.v"

# The reference netlist of revision 1, from rtl/ itself, for sign-off's
# equivalence and RTL checks. It is never placed.
synth-reference: platform
	@set -eo pipefail; \
	folder=build/reference/synth; \
	results=$$folder/results/ihp-sg13g2/mps_top/base; \
	digest=$$(sha256sum flow/synth/synth.mk rtl/*.sv flow/synth/top.mk flow/synth/reference.mk \
	  flow/synth/top_registers.tcl constraints/mps_top.sdc $(PLATFORM_COPY).sha256 | sha256sum | cut -d' ' -f1); \
	if [ -f $$folder/mps_top.v ] && [ "$$digest" = "$$(cat $$folder/inputs.sha256 2>/dev/null)" ]; then \
	  echo "synth-reference: $$folder/mps_top.v is up to date"; \
	  exit 0; \
	fi; \
	rm -f $$folder/mps_top.v $$folder/inputs.sha256; \
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/reference.mk clean_synth; \
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/synth/reference.mk $(CURDIR)/$$results/1_2_yosys.v; \
	perl -0pe 's/[ \t]*#\((?:[^()]|\([^()]*\))*\)(?=\s+\\?\S+\s*\()//g' \
	  $$results/1_2_yosys.v > $$folder/mps_top.v; \
	echo $$digest > $$folder/inputs.sha256; \
	echo "synth-reference: wrote $$folder/mps_top.v"

