REVB := build/qse_top_revb
REVB_FINAL := $(REVB)/9_final
REVB_CEDED_UM := 10

# revision B as an ECO on revision A's closed database: the lanes and every cell of the top are kept, the
# outline loses the ceded strip at the north, and the top's own cells are placed, repaired and routed again
REVB_ENV = DESIGN=qse_top RESULTS=$(REVB) SDC_FUNC=$(TOP_SDC_FUNC) DONT_USE='$(DONT_USE)' $(TOP_BLOCKS)

.PHONY: revb revb-floorplan revb-pdn revb-place revb-groute revb-route revb-eco revb-finish signoff-revb check-pins \
	check-pins-bad check-final-revb check-flat-revb check-scan-revb

revb: revb-finish check-pins check-final-revb

revb-floorplan: top-finish
	$(call stage,$(REVB)/stamps/floorplan,$(TOP_FINAL).odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/revb_floorplan.tcl,\
	  $(REVB_ENV) PREVIOUS=$(TOP_FINAL).odb REVB_CEDED_UM=$(REVB_CEDED_UM) $(PNR_RUN) flow/revb_floorplan.tcl)

revb-pdn: revb-floorplan
	$(call stage,$(REVB)/stamps/pdn,$(REVB)/1_floorplan.odb flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/top_pdn.tcl,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/1_floorplan.odb $(PNR_RUN) flow/top_pdn.tcl)

revb-place: revb-pdn
	$(call stage,$(REVB)/stamps/place,$(REVB)/3_pdn.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/revb_repair.tcl flow/revb_place.tcl,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/3_pdn.odb $(TOP_PLACE) $(TOP_CTS) $(PNR_RUN) flow/revb_place.tcl)

revb-groute: revb-place
	$(call stage,$(REVB)/stamps/groute,$(REVB)/6_place.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/revb_repair.tcl flow/global_route.tcl flow/revb_groute.tcl,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/6_place.odb $(TOP_PLACE) $(TOP_ROUTE) $(PNR_RUN) flow/revb_groute.tcl)

revb-route: revb-groute
	$(call stage,$(REVB)/stamps/route,$(REVB)/7_groute.odb $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/detail_route.tcl,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/7_groute.odb $(TOP_PLACE) FILL_CELLS='$(FILL_CELLS)' $(PNR_RUN) flow/detail_route.tcl)

# ECO on the routed revision B: the core's root delay and the west port registers trimmed on extracted wires,
# then repair
revb-eco: revb-route
	$(call stage,$(REVB)/stamps/eco,$(REVB)/8_route.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/eco.tcl,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/8_route.odb $(TOP_PLACE) $(TOP_HOLD_CELLS) $(TOP_MARGINS) $(TOP_ECO_SETTINGS) \
	    FILL_CELLS='$(FILL_CELLS)' $(PNR_RUN) flow/eco.tcl)

revb-finish: revb-eco lane-finish
	$(call stage,$(REVB)/stamps/finish,$(REVB)/8_eco.odb $(TOP_BLOCK_FILES) $(LANE)/qse_lane.gds $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/finish.tcl scripts/def2gds.py scripts/picture.py scripts/picture_view.py,\
	  $(REVB_ENV) PREVIOUS=$(REVB)/8_eco.odb $(PNR_RUN) flow/finish.tcl && \
	  klayout -zz -r scripts/def2gds.py -rd def=$(REVB_FINAL).def -rd out=$(REVB)/qse_top.gds \
	    -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef" -rd gds="$(CELL_GDS) $(LANE)/qse_lane.gds" \
	    -rd empty='$(GDS_EMPTY)' && \
	  klayout -zz -r scripts/picture.py -rd def=$(REVB_FINAL).def -rd image=$(REVB_FINAL).png \
	    -rd blocks=$(abspath $(LANE_VIEWS)/qse_lane.lef) -rd title=$(notdir $(REVB)) -rd block_label=$(notdir $(LANE)))

signoff-revb: revb-finish
	signoff run signoff/qse_top_revb.toml $(SIGNOFF_FLAGS)

# pins of revision B against revision A's final layout
check-pins:
	python3 scripts/check_pins.py $(TOP_FINAL).def $(REVB_FINAL).def --ceded $(REVB_CEDED_UM)

# one west pin moved by 0.5 um must be refused
check-pins-bad:
	@mkdir -p $(REVB)/bad
	python3 tests/cases/pins_west_moved.py $(REVB_FINAL).def $(REVB)/bad/west_moved.def
	@if python3 scripts/check_pins.py $(TOP_FINAL).def $(REVB)/bad/west_moved.def --ceded $(REVB_CEDED_UM) \
	    > $(REVB)/bad/check_pins.log 2>&1; then \
	  cat $(REVB)/bad/check_pins.log; echo "check_pins passed a moved west pin"; exit 1; \
	fi
	@grep -m 1 '^FAIL .* moved' $(REVB)/bad/check_pins.log || \
	  { tail -5 $(REVB)/bad/check_pins.log; echo "check_pins failed for another reason"; exit 1; }
	@echo "check_pins refused the moved west pin"

check-final-revb:
	@mkdir -p $(REVB)/logs
	openroad -python -exit scripts/check_floorplan.py flow/qse_top_revb.final.json $(REVB_FINAL).def \
	  > $(REVB)/logs/check_final.log 2>&1 || { grep -E '^(FAIL|check_floorplan)' $(REVB)/logs/check_final.log; exit 1; }
	@grep -E '^(outline|aspect|channels|pins|check_floorplan)' $(REVB)/logs/check_final.log

# scan shift through every chain of revision B's top, with the same lane
check-scan-revb:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(REVB_FINAL).v CHECKS_DIR=build/checks_revb

# flat timing of revision B's top with every lane
check-flat-revb:
	FLAT_TOP=qse_top_revb $(MAKE) --no-print-directory check-flat CHECKS_DIR=build/checks_revb
