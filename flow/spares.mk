SPARES_TOP := build/qse_top_spares

# The tape-out base: revision A with ECO 1 built again from synthesis of the patched RTL at 1,000 ps, on revision
# A's floorplan and pins, the released lane, and a stage that places the spare cells between placement and the tree.
# Its ECO stage and final timing read the open extractor's parasitics, which sign-off uses, since hold repair on the
# router's own extraction missed sign-off's hold by 10 ps on the grade's top (runs/r25).
SPARES = TOP=$(SPARES_TOP) TOP_RTL='$$(sort $$(wildcard $(ECO1)/src/rtl/*.v))' TOP_PIN_SOURCE=$(TOP_FINAL).def \
  TOP_PLACE_STAGE=top-spares TOP_PLACED=$(SPARES_TOP)/5_spares

# $(call open_extract,DEF,SPEF)
open_extract = LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef' DEF=$(1) SPEF=$(2) \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_rc.tcl

# $(call final_timing,DIR,NEW_PATHS): the final layout extracted and timed one corner a run
define final_timing
	$(call stage,$(1)/stamps/timing,$(1)/9_final.def $(1)/9_final.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl \
	  flow/final_timing.tcl scripts/extract_rc.tcl $(2),\
	  $(call open_extract,$(1)/9_final.def,$(1)/9_final_open.spef) && \
	  for corner in slow fast; do \
	    $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(1) PREVIOUS=$(1)/9_final.odb SPEF=$(1)/9_final_open.spef CORNERS=$$corner \
	      $(if $(2),NEW_PATHS=$(2)) $(PNR_RUN) flow/final_timing.tcl || exit 1; \
	  done)
endef

.PHONY: spares top-spares

SPARE_PLAN ?= flow/spare_plan.tcl

spares: eco1-src top-finish
	$(MAKE) --no-print-directory $(SPARES) top-route
	$(call stage,$(SPARES_TOP)/stamps/route_spef,$(SPARES_TOP)/8_route.def scripts/extract_rc.tcl,\
	  $(call open_extract,$(SPARES_TOP)/8_route.def,$(SPARES_TOP)/8_route_open.spef))
	$(MAKE) --no-print-directory $(SPARES) ECO_SPEF=$(SPARES_TOP)/8_route_open.spef top-finish
	$(call final_timing,$(SPARES_TOP))

top-spares: top-place
	$(call stage,$(TOP)/stamps/spares,$(TOP)/5_place.odb $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/spares.tcl $(sort flow/spare_plan.tcl $(SPARE_PLAN)) flow/eco_common.tcl \
	  $(LANE)/reports/scan_chains.rpt,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/5_place.odb SPARE_PLAN=$(SPARE_PLAN) $(TOP_PLACE) $(PNR_RUN) flow/spares.tcl)

# sign-off of the spare base, and its own checks: scan shift, flat timing with the lanes, the floorplan targets,
# pins against revision A, and the two levels' drops
SPARES_CHECKS := build/checks_spares

.PHONY: signoff-spares check-scan-spares check-flat-spares check-final-spares check-pins-spares ir-spares

signoff-spares: spares
	signoff run signoff/qse_top_spares.toml $(SIGNOFF_FLAGS)

check-scan-spares:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(SPARES_TOP)/9_final.v CHECKS_DIR=$(SPARES_CHECKS)

check-flat-spares:
	FLAT_TOP=qse_top_spares FLAT_TOP_PARASITICS=open $(MAKE) --no-print-directory check-flat CHECKS_DIR=$(SPARES_CHECKS)

check-final-spares:
	$(call eco1_final,flow/qse_top.final.json,$(SPARES_TOP)/9_final.def,$(SPARES_CHECKS)/final/qse_top.log)

check-pins-spares:
	python3 scripts/check_pins.py $(TOP_FINAL).def $(SPARES_TOP)/9_final.def --ceded 0

ir-spares:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top_spares/report.json

SPARES_SIGNOFF_STEPS := signoff-spares check-scan-spares check-flat-spares check-final-spares check-pins-spares ir-spares
