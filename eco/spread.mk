# Release 1.5: the even rail spread, a patch over the rail-enable patch, for a metal-only ECO
METAL_DIR := build/fmw_top_metal
METAL_SRC := $(METAL_DIR)/src
SPREAD_PATCH := eco/rail_spread.patch

.PHONY: spread-sources

spread-sources: $(METAL_SRC)/patched.stamp

# Both patches apply in turn to a copy of the frozen RTL, testbench and reference model.
$(METAL_DIR)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCH) $(SPREAD_PATCH) $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.py)))

$(METAL_SRC)/patched.stamp: $(METAL_DIR)/sources.stamp
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	patch --quiet --batch --forward -p1 -d $(METAL_SRC) < $(ECO_PATCH)
	patch --quiet --batch --forward -p1 -d $(METAL_SRC) < $(SPREAD_PATCH)
	touch $@
