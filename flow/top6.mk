TOP6_SRC := build/top6
TOP6 := build/qse_top6

.PHONY: top6-src top6 top6-pin-plan top6-spine

# the frozen RTL, bench and design.json with both ECOs' patches, at six lanes
top6-src:
	$(call stage,$(TOP6_SRC)/stamps/src,$(RTL) $(wildcard tb/*.sv) design.json $(ECO1_PATCHES) $(ECO2_PATCHES) scripts/eco_source.py,\
	  python3 scripts/eco_source.py $(TOP6_SRC) $(ECO1_PATCHES) $(ECO2_PATCHES) --lanes 6)

# The six-lane top is built as the spare base is, from synthesis of its own RTL, on a floorplan of three columns
# with a spine of 238 rows (specification, section Six-lane derivative), its own pin plan and spare plan.
TOP6_DIE := 397.44 260.82
TOP6_LAYOUT = TOP=$(TOP6) TOP_RTL='$$(sort $$(wildcard $(TOP6_SRC)/src/rtl/*.v))' TOP_PIN_SOURCE=flow/qse_top6.pins.def \
  SPINE_HEIGHT=64.26 TOP_PLACE_STAGE=top-spares TOP_PLACED=$(TOP6)/5_spares SPARE_PLAN=flow/spare_plan6.tcl

top6: top6-src lane-views
	$(MAKE) --no-print-directory $(TOP6_LAYOUT) top-route
	$(call stage,$(TOP6)/stamps/route_spef,$(TOP6)/8_route.def scripts/extract_rc.tcl,\
	  $(call open_extract,$(TOP6)/8_route.def,$(TOP6)/8_route_open.spef))
	$(MAKE) --no-print-directory $(TOP6_LAYOUT) ECO_SPEF=$(TOP6)/8_route_open.spef top-finish
	$(call final_timing,$(TOP6))

# the pin plan, generated from revision A's final layout: west pins kept, east and ring pins moved with their edges
top6-pin-plan: top-finish
	python3 scripts/pin_plan.py $(TOP_FINAL).def flow/qse_top6.pins.def --width $(word 1,$(TOP6_DIE)) \
	  --height $(word 2,$(TOP6_DIE)) --repeat 10.8 --source "revision A's final layout"

# the spine height that the six-lane top's cells need at revision A's spine density, with the spare base's pool
# (its 16 full and 6 logic clusters, 70.7 um2 without ties) as the derivative's
TOP6_POOL := 70.7
top6-spine: top-finish
	$(MAKE) --no-print-directory $(TOP6_LAYOUT) top-synth
	python3 scripts/spine_density.py $(TOP_FINAL).def --lefs $(CELL_LEFS) $(LANE_VIEWS)/qse_lane.lef \
	  --synth $(TOP)/synth/cells.rpt $(TOP6)/synth/cells.rpt --width $(word 1,$(TOP6_DIE)) --pool $(TOP6_POOL)

# sign-off of the six-lane top, and its own checks: scan shift, flat timing with the six lanes, the floorplan, scan
# and Vt targets, the pins against its plan and against revision A, and the two levels' drops
TOP6_CHECKS := build/checks_top6

.PHONY: signoff-top6 signoff-top6-design top6-early check-scan-top6 check-flat-top6 check-final-top6 check-pins-top6 ir-top6 check-pins-top6-bad \
	bad-final-top6 bad-scan-balance-top6 bad-flat-clock-top6 bad-scan-top6 picture-bad top6-picture views-top6 summary-top6 census-top6

signoff-top6-design: top6
	signoff run signoff/qse_top6.toml $(SIGNOFF_FLAGS)

check-scan-top6:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(TOP6)/9_final.v CHECKS_DIR=$(TOP6_CHECKS)

check-flat-top6:
	FLAT_TOP=qse_top6 FLAT_LANES=6 FLAT_TOP_PARASITICS=open $(MAKE) --no-print-directory check-flat CHECKS_DIR=$(TOP6_CHECKS)

check-final-top6:
	$(MAKE) --no-print-directory check-final FINAL_LEVELS=qse_top6 CHECKS_DIR=$(TOP6_CHECKS)

check-pins-top6: top-finish
	python3 scripts/check_pins.py flow/qse_top6.pins.def $(TOP6)/9_final.def --ceded 0
	python3 scripts/check_pins.py $(TOP_FINAL).def $(TOP6)/9_final.def --derivative

ir-top6:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top6/report.json

# one ring pin a track east of its place, which breaks the ring pins' pitch
check-pins-top6-bad:
	@mkdir -p $(BAD)
	python3 tests/cases/pins_ring_step.py $(TOP6)/9_final.def $(BAD)/qse_top6_ring_step.def
	$(call refuse,check-pins-top6-bad,python3 scripts/check_pins.py $(TOP_FINAL).def $(BAD)/qse_top6_ring_step.def \
	  --derivative,FAIL ring pins: moved by 2 different steps)

# every thousandth scan flop of the six-lane top with its scan enable tied low; a chain of top flops must fail
bad-scan-top6:
	@mkdir -p $(BAD)
	@test -n "$(SCAN_LANE_NETLIST)" || { echo "bad-scan-top6: no lane netlist"; exit 1; }
	@test -f $(TOP6_CHECKS)/scan/qse_lane.json || { echo "bad-scan-top6: no lane trace, run check-scan-top6 first"; exit 1; }
	python3 tests/cases/scan_enable_low.py $(TOP6)/9_final.v $(BAD)/qse_top6_enable_low.v
	$(call refuse,bad-scan-top6,scripts/scan_shift.sh $(BAD)/scan_top6 qse_top $(BAD)/qse_top6_enable_low.v \
	  qse_lane $(SCAN_LANE_NETLIST) $(TOP6_CHECKS)/scan/qse_lane.json,FAIL scan_in\[[0-9]+\].*bits wrong)

# the six-lane top 20 um wider to the east, whose east end strips then pass 10 um
bad-final-top6:
	@mkdir -p $(BAD)
	python3 tests/cases/top_wide_die.py $(TOP6)/9_final.def $(BAD)/qse_top6_wide.def
	$(call refuse,bad-final-top6,openroad -python -exit scripts/check_floorplan.py flow/qse_top6.final.json \
	  $(BAD)/qse_top6_wide.def,FAIL channel: .* row. over 10 um)

# the six-lane top's chains judged by revision A's rule, which asks every chain for an equal share
bad-scan-balance-top6: lane-abstract
	$(call refuse,bad-scan-balance-top6,openroad -python -exit scripts/check_floorplan.py flow/qse_top.check.json \
	  $(TOP6)/5_place.def,FAIL scan: chain [0-9]+ holds [0-9]+ flops.* over 5%)

# one lane of six 30% slower, which takes its registers' clock past the others'
bad-flat-clock-top6:
	$(call refuse,bad-flat-clock-top6,FLAT_TOP=qse_top6 FLAT_LANES=6 FLAT_TOP_PARASITICS=open $(MAKE) --no-print-directory check-flat \
	  FLAT_MODES=func FLAT_CORNERS=slow FLAT_EXTRA_SDC=tests/cases/flat_lane_clock.sdc CHECKS_DIR=$(BAD)/top6,FAIL clock: g_lane_3__u_lane mean)

TOP6_SIGNOFF_STEPS := signoff-top6-design check-xprop-top6 check-xprop-top6-bad check-scan-top6 check-flat-top6 check-final-top6 check-pins-top6 \
  ir-top6 check-pins-top6-bad picture-bad bad-scan-top6 bad-final-top6 bad-scan-balance-top6 bad-flat-clock-top6 workload-seeds-top6 \
  workload-seeds-top6-bad top6-overflow top6-overflow-bad census-top6

# the six-lane top on its own, for a release run that is split in four; the lane's own sign-off comes first, since
# the top's level and drop checks read it
signoff-top6:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='signoff-lane $(TOP6_SIGNOFF_STEPS)'

top6-picture: top6
	cp $(TOP6)/9_final.png doc/images/qse_top6.png

# the picture drawn against a base layout without cells must end with an error
picture-bad:
	$(call refuse,picture-bad,klayout -zz -r scripts/picture.py -rd def=$(LANE_FINAL).def -rd image=$(BAD)/picture.png \
	  -rd base=/dev/null,picture: no cells in the base layout)

# hand-off views of the six-lane top: the released lane's, and the top's own
VIEWS_TOP6 := build/views_top6

views-top6: top6 views-reva
	$(call stage,$(VIEWS_TOP6)/stamps/top,$(TOP6)/9_final.odb $(TOP6)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS_TOP6),qse_top,$(TOP6)/9_final.odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(TOP6)/qse_top.gds $(VIEWS_TOP6)/qse_top.gds)
	cp $(VIEWS)/qse_lane* $(VIEWS_TOP6)/
	rm -rf $(VIEWS_TOP6)/work

summary-top6:
	python3 scripts/summary.py --def $(TOP6)/9_final.def --signoff build/signoff/qse_top6 \
	  --title "the six-lane derivative" --out doc/pins_timing_top6.rst

# hold cells by place on the six-lane top, on its sign-off's fast extraction
census-top6:
	$(MAKE) --no-print-directory hold-census CENSUS_TOPS=qse_top6

# the constraints and taps of the six-lane top on its synthesized netlist, the lanes as black boxes
top6-early: top6-src
	$(MAKE) --no-print-directory $(TOP6_LAYOUT) top-synth-box
	signoff run signoff/qse_top6.toml --early $(TOP6)/synth_box/synth.v
