GRADE_LANE := build/qse_lane_1100
GRADE_TOP := build/qse_top_1100
GRADE_CHECKS := build/checks_1100

# The grade is the same flow run again at 909 ps: its own folders and constraints, the top from the RTL with
# ECO 1's patches, every pin where the 1,000 MHz layout of its level has it, and SLVT cells free from synthesis
# on (the clock tree keeps its LVT buffers).
GRADE_CELL_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_GDS = $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GRADE = LANE=$(GRADE_LANE) TOP=$(GRADE_TOP) LANE_SDC_FUNC=constraints/qse_lane_1100.func.sdc \
  TOP_SDC_FUNC=constraints/qse_top_1100.func.sdc TOP_RTL='$$(sort $$(wildcard $(ECO1)/src/rtl/*.v))' \
  SYNTH_SLVT=1 LANE_PIN_SOURCE=$(LANE_FINAL).def TOP_PIN_SOURCE=$(TOP_FINAL).def VT_LIST='LVT RVT SLVT' \
  CELL_LEFS='$(GRADE_CELL_LEFS)' CELL_GDS='$(GRADE_CELL_GDS)' $(GRADE_SETTINGS)
GRADE_SETTINGS ?=

.PHONY: grade1100 grade1100-lane grade1100-top signoff-1000 signoff-1100 signoff-lane-1100 signoff-top-1100 \
	check-scan-1100 check-xprop-1100 check-flat-1100 check-final-1100 check-pins-1100 ir-1100 views-1100 summary-1100

grade1100: grade1100-top

grade1100-lane: lane-finish
	$(MAKE) --no-print-directory $(GRADE) lane-views

grade1100-top: eco1-src top-finish
	$(MAKE) --no-print-directory $(GRADE) top-finish

# sign-off of both designs of the grade
signoff-lane-1100: grade1100-lane
	signoff run signoff/qse_lane_1100.toml $(SIGNOFF_FLAGS)

signoff-top-1100: grade1100-top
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
	  FLAT_FUNC_SDC=constraints/qse_top_1100.func.sdc

check-final-1100:
	$(MAKE) --no-print-directory check-final FINAL_LEVELS='qse_lane_1100 qse_top_1100' CHECKS_DIR=$(GRADE_CHECKS)

check-pins-1100:
	python3 scripts/check_pins.py $(LANE_FINAL).def $(GRADE_LANE)/9_final.def --ceded 0
	python3 scripts/check_pins.py $(TOP_FINAL).def $(GRADE_TOP)/9_final.def --ceded 0

ir-1100:
	python3 scripts/ir_total.py build/signoff/qse_lane_1100/report.json build/signoff/qse_top_1100/report.json

GRADE_SIGNOFF_STEPS := signoff-lane-1100 signoff-top-1100 check-scan-1100 check-xprop-1100 check-flat-1100 \
  check-final-1100 check-pins-1100 ir-1100

# each grade on its own, for a release run that is split in two
signoff-1000:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='$(filter-out $(GRADE_SIGNOFF_STEPS),$(SIGNOFF_STEPS))'

signoff-1100:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='$(GRADE_SIGNOFF_STEPS)'
