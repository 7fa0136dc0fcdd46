# Design revision 2 on a patched copy of the sources

# Revision 2 is a metal-only change to the routed base layers, as revision 1
# is, and the checkout keeps revision 1's sources. The copy is synthesized
# only as the reference netlist for the equivalence check and is never
# placed.
ECO_SRC := build/eco/src
ECO_PATCH ?= eco/revision2.patch

.PHONY: eco-src synth-eco

# copy and patch
eco-src:
	@set -eo pipefail; \
	if [ ! -f $(ECO_PATCH) ]; then \
	  echo "eco-src: $(ECO_PATCH) is missing" >&2; \
	  exit 1; \
	fi; \
	digest=$$(sha256sum design.json $(ECO_PATCH) scripts/eco_design.py flow/eco.mk \
	  $$(find rtl model tb -type f | sort) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SRC)/design.json ] && [ "$$digest" = "$$(cat $(ECO_SRC).sha256 2>/dev/null)" ]; then \
	  echo "eco-src: $(ECO_SRC) is up to date"; \
	  exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_SRC).sha256; \
	mkdir -p $(ECO_SRC); \
	cp -r rtl model tb design.json $(ECO_SRC)/; \
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH); \
	python3 scripts/eco_design.py $(ECO_SRC) --flow-config flow/synth/top_eco.mk; \
	echo $$digest > $(ECO_SRC).sha256

# synth-top's settings on the copy's RTL, again only when the digest of the
# inputs changes
synth-eco: platform eco-src
	$(call synthesize_top,synth-eco,build/eco/synth,flow/synth/top_eco.mk,$(ECO_SRC)/rtl/*.sv flow/eco.mk,.,)
