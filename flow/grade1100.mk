GRADE_LANE := build/qse_lane_1100
GRADE_TOP := build/qse_top_1100
GRADE_CHECKS := build/checks_1100

# The grade is the same flow run again at 909 ps: its own folders and constraints, the top from the RTL with
# ECO 1's patches, every pin where the 1,000 MHz layout of its level has it, and SLVT cells free from synthesis
# on (the clock tree keeps its LVT buffers). Its lane is built like the 1,000 MHz lane's synthesis, so that the
# area goal's build stands at 909 ps as it does there, and its cells keep to the frozen outline's band. Its top's
# west trim leaves the leaf of prc_ready's register without a pad (flow/eco.tcl, WEST_TRIM_SKIP_OUTPUTS).
GRADE_CELL_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_GDS = $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GRADE = LANE=$(GRADE_LANE) TOP=$(GRADE_TOP) LANE_SDC_FUNC=constraints/qse_lane_1100.func.sdc \
  TOP_SDC_FUNC=constraints/qse_top_1100.func.sdc TOP_RTL='$$(sort $$(wildcard $(ECO1)/src/rtl/*.v))' \
  SYNTH_SLVT=1 LANE_LIKE=$(LANE)/synth/choices.txt TOP_ECO_EXTRA=WEST_TRIM_SKIP_OUTPUTS=1 LANE_PIN_SOURCE=$(LANE_FINAL).def TOP_PIN_SOURCE=$(TOP_FINAL).def VT_LIST='LVT RVT SLVT' \
  CELL_LEFS='$(GRADE_CELL_LEFS)' CELL_GDS='$(GRADE_CELL_GDS)' $(GRADE_SETTINGS)
GRADE_SETTINGS ?=

.PHONY: views-1100 summary-1100 ci-1100-signoff grade1100 grade1100-lane grade1100-top grade1100-designs \
	signoff-1000 signoff-1100 signoff-lane-1100 signoff-top-1100 \
	check-scan-1100 check-xprop-1100 check-flat-1100 check-final-1100 check-pins-1100 ir-1100 views-1100 summary-1100

grade1100: grade1100-top grade1100-designs

# the design descriptions that the grade's sign-off reads: the lane's and the patched top's, with the grade's clock
GRADE_DESIGNS := build/grade1100
grade1100-designs: eco1-src
	@mkdir -p $(GRADE_DESIGNS)
	python3 scripts/grade_design.py designs/qse_lane.json $(GRADE_DESIGNS)/qse_lane_1100.json --period 0.909 \
	  --sdc constraints/qse_lane_1100.func.sdc
	python3 scripts/grade_design.py $(ECO1)/design.json $(GRADE_DESIGNS)/qse_top_1100.json --period 0.909 \
	  --sdc constraints/qse_top_1100.func.sdc

grade1100-lane: lane-finish
	$(MAKE) --no-print-directory $(GRADE) lane-views

grade1100-top: eco1-src top-finish
	$(MAKE) --no-print-directory $(GRADE) top-finish

# sign-off of both designs of the grade
signoff-lane-1100: grade1100-lane grade1100-designs
	signoff run signoff/qse_lane_1100.toml $(SIGNOFF_FLAGS)

signoff-top-1100: grade1100-top grade1100-designs
	signoff run signoff/qse_top_1100.toml $(SIGNOFF_FLAGS)

# own checks of the grade: scan shift, four states on the patched RTL, flat timing, floorplan, scan and Vt targets,
# pins against the 1,000 MHz lane and revision A, and the two levels' drops
check-scan-1100:
	$(MAKE) --no-print-directory check-scan SCAN_LANE_NETLIST=$(GRADE_LANE)/9_final.v SCAN_TOP_NETLIST=$(GRADE_TOP)/9_final.v \
	  CHECKS_DIR=$(GRADE_CHECKS)

check-xprop-1100: eco1-src
	@$(XPROP_RUN) $(GRADE_CHECKS)/xprop $(ECO1)/src/rtl

check-flat-1100:
	FLAT_TOP=qse_top_1100 FLAT_LANE=qse_lane_1100 $(MAKE) --no-print-directory check-flat CHECKS_DIR=$(GRADE_CHECKS) \
	  FLAT_FUNC_SDC=constraints/qse_top_1100.func.sdc FLAT_SHIFT_SDC=constraints/qse_top_1100.shift.sdc

check-final-1100:
	$(MAKE) --no-print-directory check-final FINAL_LEVELS='qse_lane_1100 qse_top_1100' CHECKS_DIR=$(GRADE_CHECKS)

check-pins-1100:
	python3 scripts/check_pins.py $(LANE_FINAL).def $(GRADE_LANE)/9_final.def --ceded 0
	python3 scripts/check_pins.py $(TOP_FINAL).def $(GRADE_TOP)/9_final.def --ceded 0

ir-1100:
	python3 scripts/ir_total.py build/signoff/qse_lane_1100/report.json build/signoff/qse_top_1100/report.json

# the top's side of every lane pin against the lane's budgets, and the worst slack by pair of units, on sign-off's
# extraction where it exists
GRADE_SPEF = $(firstword $(wildcard build/signoff/$(1)/parasitics/SS.spef) $(2)/9_final.spef)
GRADE_TIMING = RESULTS=$(GRADE_CHECKS)/work CORNERS=slow VT_LIST='LVT RVT SLVT' PATH_COUNT=200000
GRADE_TOP_TIMING = DESIGN=qse_top PREVIOUS=$(GRADE_TOP)/9_final.odb SPEF=$(call GRADE_SPEF,qse_top_1100,$(GRADE_TOP)) \
  SDC_FUNC=constraints/qse_top_1100.func.sdc BLOCK_VIEWS=$(GRADE_LANE)/views/qse_lane_%CORNER%.lib $(GRADE_TIMING)
GRADE_LANE_TIMING = DESIGN=qse_lane PREVIOUS=$(GRADE_LANE)/9_final.odb SPEF=$(call GRADE_SPEF,qse_lane_1100,$(GRADE_LANE)) \
  SDC_FUNC=constraints/qse_lane_1100.func.sdc $(GRADE_TIMING)

.PHONY: lane-budgets-1100 bad-lane-budgets-1100 path-classes-1100 bad-vt-list-1100 bad-final-1100 census-1100

lane-budgets-1100:
	@mkdir -p $(GRADE_CHECKS)/budgets
	$(GRADE_TOP_TIMING) OUT=$(GRADE_CHECKS)/budgets/top_side.txt $(PNR_RUN) scripts/lane_budgets.tcl \
	  > $(GRADE_CHECKS)/budgets/top_side.log 2>&1 || { tail -5 $(GRADE_CHECKS)/budgets/top_side.log; exit 1; }
	python3 scripts/check_lane_budgets.py $(GRADE_CHECKS)/budgets/top_side.txt signoff/qse_lane_1100.toml

# the lane's quote outputs given 300 ps in place of 600
bad-lane-budgets-1100:
	@mkdir -p $(BAD)
	sed 's/^output_ns = \[0.0, 0.6\]/output_ns = [0.0, 0.3]/' signoff/qse_lane_1100.toml > $(BAD)/qse_lane_1100_tight.toml
	$(call refuse,bad-lane-budgets-1100,python3 scripts/check_lane_budgets.py $(GRADE_CHECKS)/budgets/top_side.txt \
	  $(BAD)/qse_lane_1100_tight.toml,FAIL output qt_.*over the lane.s budget of 300 ps)

path-classes-1100:
	@mkdir -p $(GRADE_CHECKS)/classes
	$(GRADE_LANE_TIMING) OUT=$(GRADE_CHECKS)/classes/qse_lane_1100.txt $(PNR_RUN) scripts/path_classes.tcl \
	  > $(GRADE_CHECKS)/classes/qse_lane_1100.log 2>&1 || { tail -5 $(GRADE_CHECKS)/classes/qse_lane_1100.log; exit 1; }
	$(GRADE_TOP_TIMING) OUT=$(GRADE_CHECKS)/classes/qse_top_1100.txt $(PNR_RUN) scripts/path_classes.tcl \
	  > $(GRADE_CHECKS)/classes/qse_top_1100.log 2>&1 || { tail -5 $(GRADE_CHECKS)/classes/qse_top_1100.log; exit 1; }
	@for level in qse_lane_1100 qse_top_1100; do echo "== $$level"; sort -k3 -g $(GRADE_CHECKS)/classes/$$level.txt | head -16; done

# the grade's lane loaded without its SLVT views must be refused, not timed with holes
bad-vt-list-1100:
	$(call refuse,bad-vt-list-1100,$(GRADE_LANE_TIMING) VT_LIST='LVT RVT' OUT=$(BAD)/classes.txt $(PNR_RUN) scripts/path_classes.tcl,\
	  cell masters have no timing view)

GRADE_SIGNOFF_STEPS := signoff-lane-1100 signoff-top-1100 check-scan-1100 check-xprop-1100 check-flat-1100 \
  check-final-1100 check-pins-1100 ir-1100 lane-budgets-1100 bad-lane-budgets-1100 bad-vt-list-1100 bad-final-1100

# each grade on its own, for a release run that is split (signoff-eco2 takes the spare base and ECO 2, and
# signoff-top6 the six-lane top)
signoff-1000:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='$(filter-out $(GRADE_SIGNOFF_STEPS) $(ECO2_SIGNOFF_STEPS) $(TOP6_SIGNOFF_STEPS),$(SIGNOFF_STEPS))'

signoff-1100:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='$(GRADE_SIGNOFF_STEPS)'

# hand-off views of the grade: the lane, then the top timed with the grade lane's views
VIEWS_1100 := build/views_1100
GRADE_VIEW_INPUTS = $(VIEW_INPUTS) constraints/qse_lane_1100.func.sdc constraints/qse_top_1100.func.sdc \
  constraints/qse_top_1100.shift.sdc

# $(call grade_views,OUT,LEVEL,DATABASE,SETTINGS,FUNC_SDC,SHIFT_SDC)
define grade_views
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=$(2) RESULTS=$(1)/work VIEWS=$(1) PREVIOUS=$(3) SDC_FUNC=$(5) CORNERS=$$corner VT_LIST='LVT RVT SLVT' $(4) \
	    $(PNR_RUN) flow/views.tcl || exit 1; \
	done; \
	DESIGN=$(2) RESULTS=$(1)/work VIEWS=$(1) PREVIOUS=$(3) SDC=$(5) MODE=func CORNERS=slow VT_LIST='LVT RVT SLVT' $(4) \
	  $(PNR_RUN) flow/views_sdc.tcl && \
	DESIGN=$(2) RESULTS=$(1)/work VIEWS=$(1) PREVIOUS=$(3) SDC=$(6) MODE=shift CORNERS=slow VT_LIST='LVT RVT SLVT' $(4) \
	  $(PNR_RUN) flow/views_sdc.tcl
endef

GRADE_BLOCKS = BLOCK_LEFS=$(GRADE_LANE)/views/qse_lane.lef BLOCK_VIEWS=$(GRADE_LANE)/views/qse_lane_%CORNER%.lib

views-1100: grade1100
	$(call stage,$(VIEWS_1100)/stamps/lane,$(GRADE_LANE)/9_final.odb $(GRADE_LANE)/qse_lane.gds $(GRADE_VIEW_INPUTS),\
	  $(call grade_views,$(VIEWS_1100),qse_lane,$(GRADE_LANE)/9_final.odb,,constraints/qse_lane_1100.func.sdc,$(LANE_SDC_SHIFT)) && \
	  cp $(GRADE_LANE)/qse_lane.gds $(VIEWS_1100)/qse_lane.gds)
	$(call stage,$(VIEWS_1100)/stamps/top,$(GRADE_TOP)/9_final.odb $(GRADE_TOP)/qse_top.gds $(GRADE_LANE)/views/qse_lane.lef $(GRADE_VIEW_INPUTS),\
	  $(call grade_views,$(VIEWS_1100),qse_top,$(GRADE_TOP)/9_final.odb,$(GRADE_BLOCKS),constraints/qse_top_1100.func.sdc,constraints/qse_top_1100.shift.sdc) && \
	  cp $(GRADE_TOP)/qse_top.gds $(VIEWS_1100)/qse_top.gds)
	rm -rf $(VIEWS_1100)/work

summary-1100:
	python3 scripts/summary.py --def $(GRADE_TOP)/9_final.def --signoff build/signoff/qse_top_1100 \
	  --title "the 1,100 MHz grade" --out doc/pins_timing_1100.rst

# the grade's limits, design and bench on the patched RTL
ci-1100-signoff: eco1-src grade1100-designs
	signoff run signoff/qse_top_1100.toml --only lock,design -j $(THREADS)

# the Vt check must refuse a grade lane with every other RVT cell made SLVT, and a grade top whose fill and decap
# cells are all SLVT while its logic cells keep their share
bad-final-1100:
	@mkdir -p $(BAD)
	python3 tests/cases/lane_slvt.py $(GRADE_LANE)/9_final.def $(BAD)/qse_lane_1100_slvt.def
	$(call refuse,bad-final-lane-1100,openroad -python -exit scripts/check_floorplan.py flow/qse_lane_1100.final.json \
	  $(BAD)/qse_lane_1100_slvt.def,FAIL vt: SL cells are .* of the level.s logic cells)
	python3 tests/cases/fill_slvt.py $(GRADE_TOP)/9_final.def $(BAD)/qse_top_1100_fill_slvt.def
	$(call refuse,bad-final-top-1100,openroad -python -exit scripts/check_floorplan.py flow/qse_top_1100.final.json \
	  $(BAD)/qse_top_1100_fill_slvt.def,FAIL vt: SL cells are .* of all the level.s cells)
	@if grep -q 'FAIL vt: SL cells are .* logic cells' $(BAD)/bad-final-top-1100.log; then \
	  echo "bad-final-top-1100: the logic cells' share failed as well"; exit 1; fi

# the grade's hold cells by place, its scan neighbour pairs against the tree's order, and its power by part and by
# threshold, on sign-off's fast extraction and power run
CENSUS_1100 := $(GRADE_CHECKS)/census
census-1100:
	@mkdir -p $(CENSUS_1100)
	@DESIGN=qse_lane SDC_FUNC=constraints/qse_lane_1100.func.sdc RESULTS=$(CENSUS_1100)/qse_lane_1100 \
	  PREVIOUS=$(GRADE_LANE)/9_final.odb CORNERS=fast SPEF=build/signoff/qse_lane_1100/parasitics/FF.spef \
	  OUT=$(CENSUS_1100)/qse_lane_1100.txt VT_LIST='LVT RVT SLVT' $(LANE_MARGINS) \
	  $(PNR_RUN) scripts/hold_census.tcl > $(CENSUS_1100)/qse_lane_1100.log 2>&1 || { tail -5 $(CENSUS_1100)/qse_lane_1100.log; exit 1; }
	@cat $(CENSUS_1100)/qse_lane_1100.txt
	@DESIGN=qse_top SDC_FUNC=constraints/qse_top_1100.func.sdc RESULTS=$(CENSUS_1100)/qse_top_1100 $(GRADE_BLOCKS) \
	  SCAN_BLOCK_CHAINS='qse_lane $(GRADE_LANE)/reports/scan_chains.rpt' \
	  LANE_INSERTION=$(GRADE_LANE)/views/qse_lane_%CORNER%.insertion PREVIOUS=$(GRADE_TOP)/9_final.odb \
	  CORNERS=fast SPEF=build/signoff/qse_top_1100/parasitics/FF.spef OUT=$(CENSUS_1100)/qse_top_1100.txt \
	  VT_LIST='LVT RVT SLVT' $(TOP_MARGINS) \
	  $(PNR_RUN) scripts/hold_census.tcl > $(CENSUS_1100)/qse_top_1100.log 2>&1 || { tail -5 $(CENSUS_1100)/qse_top_1100.log; exit 1; }
	@cat $(CENSUS_1100)/qse_top_1100.txt
	@python3 scripts/power_split.py build/signoff/qse_lane_1100 build/signoff/qse_top_1100
