ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-src

# the frozen RTL, bench and design.json copied and patched; signoff/qse_top_eco1.toml reads the copy
eco1-src:
	$(call stage,$(ECO1)/stamps/src,$(RTL) $(wildcard tb/*.sv) design.json $(ECO1_PATCHES) scripts/eco_source.py,\
	  python3 scripts/eco_source.py $(ECO1) $(ECO1_PATCHES))
