# ============================================================================
# parity.mk           sources and layout of the parity revision
# ============================================================================

PARITY       = build/parity
PARITY_SRC   = $(PARITY)/src
PARITY_PATCH = $(sort $(wildcard eco/parity_*.patch))

.PHONY: parity-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ are copied and patched, so that the base still
# builds from them unchanged
parity-sources: $(PARITY)/stamps/sources

$(PARITY)/stamps/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/* tb/* $(PARITY_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(PARITY_SRC); then rm $@.new; else \
	  rm -rf $(PARITY_SRC) && mkdir -p $(PARITY_SRC) && cp -r rtl tb $(PARITY_SRC)/ && \
	  for patch in $(PARITY_PATCH); do patch -s -p1 -d $(PARITY_SRC) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "parity sources patched in $(PARITY_SRC)"; fi
