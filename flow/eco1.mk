# ===========================================================================
# eco1.mk : release 1.2 change on the routed release 1.1 layout
# ===========================================================================

ECO1        := $(BUILD)/eco1
ECO1_SERIES := eco/series

# eco1_patches KINDS
eco1_patches = $(addprefix eco/,$(shell awk '!/^\#/ && NF == 2 && index("$(1)", $$1) {print $$2}' $(ECO1_SERIES)))

ECO1_PATCHES := $(call eco1_patches,rtl model bench)
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco1-sources

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# eco1_copy DIR,PATCHES
# A fresh copy of rtl/, model/ and tb/ with the patches applied in order
eco1_copy = rm -rf $(1); mkdir -p $(1); cp -r rtl model tb $(1)/; \
	for patch in $(2); do \
	    patch -p1 -s -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done

# Release 1.2: every patch
$(ECO1)/src.stamp: FORCE
	@flow/stamp.sh $@ "$(ECO1_PATCHES)" $(ECO1_SERIES) $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1)/src/applied.txt: $(ECO1)/src.stamp
	@$(call eco1_copy,$(ECO1)/src,$(ECO1_PATCHES))
	@printf '%s\n' $(ECO1_PATCHES) > $@

# Release 1.1's RTL and model with the bench patches, which must fail
$(ECO1)/src_release11.stamp: FORCE
	@flow/stamp.sh $@ "$(call eco1_patches,bench)" $(ECO1_SERIES) $(call eco1_patches,bench) $(ECO1_SOURCES)

$(ECO1)/src_release11/applied.txt: $(ECO1)/src_release11.stamp
	@$(call eco1_copy,$(ECO1)/src_release11,$(call eco1_patches,bench))
	@printf '%s\n' $(call eco1_patches,bench) > $@

eco1-sources: $(ECO1)/src/applied.txt $(ECO1)/src_release11/applied.txt
