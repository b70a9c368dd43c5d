ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-src eco1-synth eco1-change

# the frozen RTL, bench and design.json copied and patched; signoff/qse_top_eco1.toml reads the copy
eco1-src:
	$(call stage,$(ECO1)/stamps/src,$(RTL) $(wildcard tb/*.sv) design.json $(ECO1_PATCHES) scripts/eco_source.py,\
	  python3 scripts/eco_source.py $(ECO1) $(ECO1_PATCHES))

# the patched RTL synthesized as the top's was, with the lanes as black boxes timed by the release lane's view;
# sign-off's equivalence compares the ECO's final netlist with it
eco1-synth: eco1-src lane-views
	$(call stage,$(ECO1)/stamps/synth,$(ECO1)/rtl.f $(ECO1)/src/rtl/*.v $(TOP_SDC_FUNC) tools/synth.tcl $(LANE_VIEWS)/qse_lane_slow.lib,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_top $(ECO1)/synth $(TOP_SDC_FUNC) $(ECO1)/rtl.f qse_lane $(LANE_VIEWS)/qse_lane_slow.lib)

# the netlist change on its own: the new registers and the select in front of the ring master's three registers
ECO1_CHANGE_FILES := eco/eco1/netlist_change.v $(ECO1)/src/rtl/qse_recon_counts.v $(ECO1)/src/rtl/qse_clock_gate.v

eco1-change: eco1-src
	$(shell mkdir -p $(ECO1)/change)$(file >$(ECO1)/change.f,$(ECO1_CHANGE_FILES))
	$(call stage,$(ECO1)/stamps/change,$(ECO1_CHANGE_FILES) constraints/qse_eco1_change.sdc tools/synth.tcl scripts/eco_netlist.py,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_eco1_change $(ECO1)/change constraints/qse_eco1_change.sdc $(ECO1)/change.f && \
	  python3 scripts/eco_netlist.py $(ECO1)/change/synth.v $(ECO1)/change/change.tcl)

# $(call eco1_layout,OUT,BASE_FINAL)
# The change on a routed revision, then the final layout, its GDS and picture as the top's finishing stage makes
# them, with the added cells drawn in a colour of their own.
# The repair before routing keeps 30 ps of setup in hand: on the first layouts, the estimate put the new
# select in front of the word register 25 ps better than the extraction did.
ECO1_MARGINS := SETUP_MARGIN=30 HOLD_MARGIN=10
ECO1_INPUTS = $(ECO1)/change/change.tcl $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/eco1.tcl flow/eco_common.tcl \
  $(LANE)/reports/scan_chains.rpt scripts/extract_rc.tcl
define eco1_layout
	$(call stage,$(1)/stamps/eco,$(2).odb $(ECO1_INPUTS),\
	  $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(1) PREVIOUS=$(2).odb ECO_CHANGE=$(ECO1)/change/change.tcl $(TOP_PLACE) \
	    $(TOP_ROUTE) $(ECO1_MARGINS) $(TOP_BALANCE) FILL_CELLS='$(FILL_CELLS)' THREADS=$(THREADS) \
	    ECO_OPEN_LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef' $(PNR_RUN) flow/eco1.tcl)
	$(call stage,$(1)/stamps/finish,$(1)/8_eco.odb $(2).def $(TOP_BLOCK_FILES) $(LANE)/qse_lane.gds $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/finish.tcl scripts/def2gds.py scripts/picture.py scripts/picture_view.py,\
	  $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(1) PREVIOUS=$(1)/8_eco.odb $(PNR_RUN) flow/finish.tcl && \
	  klayout -zz -r scripts/def2gds.py -rd def=$(1)/9_final.def -rd out=$(1)/qse_top.gds \
	    -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef" -rd gds="$(CELL_GDS) $(LANE)/qse_lane.gds" \
	    -rd empty='$(GDS_EMPTY)' && \
	  klayout -zz -r scripts/picture.py -rd def=$(1)/9_final.def -rd image=$(1)/9_final.png \
	    -rd blocks=$(abspath $(LANE_VIEWS)/qse_lane.lef) -rd base=$(2).def -rd title=$(notdir $(1)) \
	    -rd block_label=$(notdir $(LANE)))
endef

ECO1_A := build/qse_top_eco1
ECO1_B := build/qse_top_revb_eco1

.PHONY: eco1 eco1-a eco1-b

eco1: eco1-a eco1-b

eco1-a: eco1-change top-finish
	$(call eco1_layout,$(ECO1_A),$(TOP_FINAL))

eco1-b: eco1-change revb-finish
	$(call eco1_layout,$(ECO1_B),$(REVB_FINAL))

# sign-off of both ECO revisions, and their own checks
.PHONY: signoff-eco1-a signoff-eco1-b check-xprop-eco1 check-scan-eco1-a check-scan-eco1-b check-flat-eco1-a \
	check-flat-eco1-b check-final-eco1-a check-final-eco1-b check-pins-eco1-a check-pins-eco1-b ir-eco1-a ir-eco1-b \
	check-routes-eco1-a check-routes-eco1-b check-routes-bad

signoff-eco1-a: eco1-a eco1-synth
	signoff run signoff/qse_top_eco1.toml $(SIGNOFF_FLAGS)

signoff-eco1-b: eco1-b eco1-synth
	signoff run signoff/qse_top_revb_eco1.toml $(SIGNOFF_FLAGS)

# no control output unknown after reset, on the patched RTL
check-xprop-eco1: eco1-src
	@$(XPROP_RUN) build/checks_eco1/xprop $(ECO1)/src/rtl

check-scan-eco1-a:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(ECO1_A)/9_final.v CHECKS_DIR=build/checks_eco1_a

check-scan-eco1-b:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(ECO1_B)/9_final.v CHECKS_DIR=build/checks_eco1_b

check-flat-eco1-a:
	FLAT_TOP=qse_top_eco1 $(MAKE) --no-print-directory check-flat CHECKS_DIR=build/checks_eco1_a

check-flat-eco1-b:
	FLAT_TOP=qse_top_revb_eco1 $(MAKE) --no-print-directory check-flat CHECKS_DIR=build/checks_eco1_b

# $(call eco1_final,JSON,DEF,LOG)
define eco1_final
	@mkdir -p $(dir $(3))
	openroad -python -exit scripts/check_floorplan.py $(1) $(2) > $(3) 2>&1 || \
	  { grep -E '^(FAIL|check_floorplan)' $(3); exit 1; }
	@grep -E '^(scan|outline|aspect|channels|pins|vt|check_floorplan)' $(3)
endef

check-final-eco1-a:
	$(call eco1_final,flow/qse_top.final.json,$(ECO1_A)/9_final.def,build/checks_eco1_a/final/qse_top.log)

check-final-eco1-b:
	$(call eco1_final,flow/qse_top_revb.final.json,$(ECO1_B)/9_final.def,build/checks_eco1_b/final/qse_top.log)

# the pins of each ECO revision against its base, which they must equal
check-pins-eco1-a:
	python3 scripts/check_pins.py $(TOP_FINAL).def $(ECO1_A)/9_final.def --ceded 0

check-pins-eco1-b:
	python3 scripts/check_pins.py $(REVB_FINAL).def $(ECO1_B)/9_final.def --ceded 0

# the lane's and the ECO top's static drops together
ir-eco1-a:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top_eco1/report.json

ir-eco1-b:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top_revb_eco1/report.json

# the base's nets kept as routed, and the cells added, removed and moved
check-routes-eco1-a:
	python3 scripts/eco_routes.py $(TOP_FINAL).def $(ECO1_A)/9_final.def

check-routes-eco1-b:
	python3 scripts/eco_routes.py $(REVB_FINAL).def $(ECO1_B)/9_final.def

# revision B against revision A, re-placed and re-routed, must be refused
check-routes-bad:
	@mkdir -p build/checks/bad
	@if python3 scripts/eco_routes.py $(TOP_FINAL).def $(REVB_FINAL).def > build/checks/bad/eco_routes.log 2>&1; then \
	  cat build/checks/bad/eco_routes.log; echo "eco_routes passed a re-placed layout"; exit 1; fi
	@grep -q '^FAIL eco_routes: .* start cells moved' build/checks/bad/eco_routes.log || \
	  { tail -5 build/checks/bad/eco_routes.log; echo "eco_routes failed for another reason"; exit 1; }
	@echo "eco_routes refused revision B against revision A: $$(grep -m 1 '^FAIL' build/checks/bad/eco_routes.log)"

ECO1_SIGNOFF_STEPS := signoff-eco1-a signoff-eco1-b check-xprop-eco1 check-scan-eco1-a check-scan-eco1-b \
  check-flat-eco1-a check-flat-eco1-b check-final-eco1-a check-final-eco1-b check-pins-eco1-a check-pins-eco1-b \
  ir-eco1-a ir-eco1-b check-routes-eco1-a check-routes-eco1-b check-routes-bad eco1-counts eco1-counts-bad

# hand-off views of both ECO revisions: the release lane's, and each ECO top's own
VIEWS_ECO1_A := build/views_eco1
VIEWS_ECO1_B := build/views_revb_eco1

.PHONY: views-eco1 views-eco1-a views-eco1-b summary-eco1 ci-eco1-signoff

views-eco1: views-eco1-a views-eco1-b

views-eco1-a: eco1-a views-reva
	$(call stage,$(VIEWS_ECO1_A)/stamps/top,$(ECO1_A)/9_final.odb $(ECO1_A)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS_ECO1_A),qse_top,$(ECO1_A)/9_final.odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(ECO1_A)/qse_top.gds $(VIEWS_ECO1_A)/qse_top.gds)
	cp $(VIEWS)/qse_lane* $(VIEWS_ECO1_A)/
	rm -rf $(VIEWS_ECO1_A)/work

views-eco1-b: eco1-b views-reva
	$(call stage,$(VIEWS_ECO1_B)/stamps/top,$(ECO1_B)/9_final.odb $(ECO1_B)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS_ECO1_B),qse_top,$(ECO1_B)/9_final.odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(ECO1_B)/qse_top.gds $(VIEWS_ECO1_B)/qse_top.gds)
	cp $(VIEWS)/qse_lane* $(VIEWS_ECO1_B)/
	rm -rf $(VIEWS_ECO1_B)/work

summary-eco1:
	python3 scripts/summary.py --def $(ECO1_A)/9_final.def --signoff build/signoff/qse_top_eco1 \
	  --title "revision A with ECO 1" --out doc/pins_timing_reva_eco1.rst
	python3 scripts/summary.py --def $(ECO1_B)/9_final.def --signoff build/signoff/qse_top_revb_eco1 \
	  --title "revision B with ECO 1" --out doc/pins_timing_revb_eco1.rst

# the patched bench on the patched RTL, so that the patches must apply to the frozen files
ci-eco1-signoff: eco1-src
	signoff run signoff/qse_top_eco1.toml --only lock,design,bench -j $(THREADS)
