ECO2 := build/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_TOP := build/qse_top_eco2

.PHONY: eco2-src eco2-synth eco2-change eco2

# the frozen RTL, bench and design.json with ECO 1's patches and then ECO 2's
eco2-src:
	$(call stage,$(ECO2)/stamps/src,$(RTL) $(wildcard tb/*.sv) design.json $(ECO1_PATCHES) $(ECO2_PATCHES) scripts/eco_source.py,\
	  python3 scripts/eco_source.py $(ECO2) $(ECO1_PATCHES) $(ECO2_PATCHES))

# the patched RTL synthesized as the spare base's top was; sign-off's equivalence compares the ECO's netlist with it
eco2-synth: eco2-src lane-views
	$(call stage,$(ECO2)/stamps/synth,$(ECO2)/rtl.f $(ECO2)/src/rtl/*.v $(TOP_SDC_FUNC) tools/synth.tcl $(LANE_VIEWS)/qse_lane_slow.lib,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_top $(ECO2)/synth $(TOP_SDC_FUNC) $(ECO2)/rtl.f qse_lane $(LANE_VIEWS)/qse_lane_slow.lib)

# the netlist change on its own, mapped into the kinds of the spare pool and nothing else
# The logic kinds of the pool but AND2 and OR2, of which a cluster holds one each: synthesis favours them, and the
# change would then take its spares from a dozen clusters along the spine.
ECO2_KINDS := INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 \
  XNOR2x1 DFFHQNx1
ECO2_CHANGE_FILES := eco/eco2/netlist_change.v

eco2-change:
	$(shell mkdir -p $(ECO2)/change)$(file >$(ECO2)/change.f,$(ECO2_CHANGE_FILES))
	$(call stage,$(ECO2)/stamps/change,$(ECO2_CHANGE_FILES) constraints/qse_eco2_change.sdc tools/synth.tcl scripts/eco_netlist.py,\
	  DONT_USE='*' SYNTH_ALLOW='$(addsuffix _ASAP7_75t_L,$(ECO2_KINDS))' $(SYNTH_RUN) qse_eco2_change $(ECO2)/change \
	    constraints/qse_eco2_change.sdc $(ECO2)/change.f && \
	  python3 scripts/eco_netlist.py $(ECO2)/change/synth.v $(ECO2)/change/change.tcl)

# The change on the spare base's final database in metal alone: each of its cells takes a free spare, and the touched
# nets lose their wires. A scratch copy in which every other net is special wiring then routes them alone on M2 to
# M5, and their new wiring is spliced into the patched layout, so that every other wire and via stays as it was.
ECO2_INPUTS = $(ECO2)/change/change.tcl $(SPARES_TOP)/9_final.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl \
  tools/messages.tcl flow/eco2.tcl flow/eco_common.tcl scripts/eco_map.py
ECO2_LAYERS := ECO_LAYERS=M2-M5 ECO_WIRE_LAYERS='M2 M3 M4 M5'
# The merge's read pointer and entry valid bits take their old D nets from logic that take gates, so those
# nets are as late as take itself.
# The router left a short between the input A and the output of spare_g1_nand3x1_0 after three calls, on the
# spare base of the commit that placed cluster g1 (runs/r37), so the mapping passes that spare by.
ECO2_MAP := ECO_LATE='take take_far read_pointer_next_base entry_valid_next_base[0] entry_valid_next_base[1]' \
  ECO_KEEP_ENABLE=1 ECO_AVOID='spare_g1_nand3x1_0'
ECO2_LEFS = LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef'

eco2: spares eco2-change
	$(call stage,$(ECO2_TOP)/stamps/eco,$(ECO2_INPUTS),\
	  $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(ECO2_TOP) PREVIOUS=$(SPARES_TOP)/9_final.odb ECO_CHANGE=$(ECO2)/change/change.tcl \
	    $(ECO2_LAYERS) $(ECO2_MAP) $(PNR_RUN) flow/eco2.tcl)
	$(call stage,$(ECO2_TOP)/stamps/route,$(ECO2_TOP)/8_eco2_open.def $(SPARES_TOP)/9_final.def \
	  $(ECO2_TOP)/reports/touched_nets.txt scripts/eco_splice.py scripts/def_reader.py flow/eco2_route.tcl flow/eco2_join.tcl tools/wiring.tcl \
	  $(LANE_VIEWS)/qse_lane.lef,\
	  $(ECO2_LEFS) $(ECO2_LAYERS) python3 scripts/eco_splice.py hold $(SPARES_TOP)/9_final.def $(ECO2_TOP)/8_eco2_open.def \
	    $(ECO2_TOP)/reports/touched_nets.txt $(ECO2_TOP)/8_eco2_scratch.def $(ECO2_TOP)/reports/kept_wiring.txt && \
	  $(ECO2_LEFS) $(ECO2_LAYERS) RESULTS=$(ECO2_TOP) DEF=$(ECO2_TOP)/8_eco2_scratch.def \
	    OUT=$(ECO2_TOP)/8_eco2_scratch_routed.def $(PNR_RUN) flow/eco2_route.tcl && \
	  $(ECO2_LEFS) $(ECO2_LAYERS) python3 scripts/eco_splice.py splice $(SPARES_TOP)/9_final.def $(ECO2_TOP)/8_eco2_open.def \
	    $(ECO2_TOP)/8_eco2_scratch_routed.def $(ECO2_TOP)/reports/touched_nets.txt $(ECO2_TOP)/8_eco2_spliced.def \
	    $(ECO2_TOP)/reports/kept_wiring.txt && \
	  $(ECO2_LEFS) RESULTS=$(ECO2_TOP) DEF=$(ECO2_TOP)/8_eco2_spliced.def $(PNR_RUN) flow/eco2_join.tcl)
	$(call stage,$(ECO2_TOP)/stamps/finish,$(ECO2_TOP)/8_eco2.odb $(SPARES_TOP)/9_final.def $(TOP_BLOCK_FILES) $(LANE)/qse_lane.gds $(TOP_SDC_FUNC) \
	  flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/finish.tcl scripts/def2gds.py scripts/picture.py scripts/picture_view.py,\
	  $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(ECO2_TOP) PREVIOUS=$(ECO2_TOP)/8_eco2.odb $(PNR_RUN) flow/finish.tcl && \
	  klayout -zz -r scripts/def2gds.py -rd def=$(ECO2_TOP)/9_final.def -rd out=$(ECO2_TOP)/qse_top.gds \
	    -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef" -rd gds="$(CELL_GDS) $(LANE)/qse_lane.gds" \
	    -rd empty='$(GDS_EMPTY)' && \
	  klayout -zz -r scripts/picture.py -rd def=$(ECO2_TOP)/9_final.def -rd image=$(ECO2_TOP)/9_final.png \
	    -rd blocks=$(abspath $(LANE_VIEWS)/qse_lane.lef) -rd title=qse_top_eco2 -rd block_label=qse_lane \
	    -rd used=$(ECO2_TOP)/reports/spares_used.txt)
	$(call final_timing,$(ECO2_TOP),$(ECO2_TOP)/reports/new_paths.txt)

# sign-off of ECO 2, and its own checks: the four-state reset simulation on the patched RTL, scan shift, flat timing,
# the floorplan targets, pins against the base and revision A, the drops, the base's nets kept as routed, the masks
# that it changed, and the hold's twin test with its refusals
ECO2_CHECKS := build/checks_eco2

.PHONY: signoff-eco2-top check-xprop-eco2 check-scan-eco2 check-flat-eco2 check-final-eco2 check-pins-eco2 ir-eco2 \
	check-routes-eco2 check-masks-eco2 check-masks-bad eco2-keep-bad eco2-twin eco2-twin-bad eco2-bench-bad ci-eco2-signoff

signoff-eco2-top: eco2 eco2-synth
	signoff run signoff/qse_top_eco2.toml $(SIGNOFF_FLAGS)

check-xprop-eco2: eco2-src
	@$(XPROP_RUN) $(ECO2_CHECKS)/xprop $(ECO2)/src/rtl

check-scan-eco2:
	$(MAKE) --no-print-directory check-scan SCAN_TOP_NETLIST=$(ECO2_TOP)/9_final.v CHECKS_DIR=$(ECO2_CHECKS)

check-flat-eco2:
	FLAT_TOP=qse_top_eco2 FLAT_TOP_PARASITICS=open $(MAKE) --no-print-directory check-flat CHECKS_DIR=$(ECO2_CHECKS)

check-final-eco2:
	$(call eco1_final,flow/qse_top.final.json,$(ECO2_TOP)/9_final.def,$(ECO2_CHECKS)/final/qse_top.log)

check-pins-eco2:
	python3 scripts/check_pins.py $(SPARES_TOP)/9_final.def $(ECO2_TOP)/9_final.def --ceded 0
	python3 scripts/check_pins.py $(TOP_FINAL).def $(ECO2_TOP)/9_final.def --ceded 0

ir-eco2:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top_eco2/report.json

check-routes-eco2:
	python3 scripts/eco_routes.py $(SPARES_TOP)/9_final.def $(ECO2_TOP)/9_final.def --kept-min 99

# every layer of the GDS against the base's: the layers that ECO 2 may change (M1 in the landing pads of its V1 vias), and
# none other
ECO2_MASKS := M1 V1 M2 V2 M3 V3 M4 V4 M5
check-masks-eco2:
	$$PYTHON_EXE scripts/mask_diff.py $(SPARES_TOP)/qse_top.gds $(ECO2_TOP)/qse_top.gds --may '$(ECO2_MASKS)'

# the base against revision A, whose cells and layers all differ, must be refused
check-masks-bad:
	@mkdir -p $(ECO2_CHECKS)
	$(call refuse,check-masks-bad,$$PYTHON_EXE scripts/mask_diff.py $(TOP)/qse_top.gds $(SPARES_TOP)/qse_top.gds \
	  --may '$(ECO2_MASKS)',FAIL mask_diff: [0-9]+ placed cells differ)

# The change held to M2 to M4 must be stopped before routing, since the touched nets' M5 wiring to the pins that it
# cuts would then be lost. (Release 1.5's binding of the enable, the former bad input, strands nothing on a base
# whose enable net stays below M6.)
eco2-keep-bad: eco2
	@mkdir -p $(ECO2_CHECKS)/keep_bad
	$(call refuse,eco2-keep-bad,( $(TOP_ENV) $(TOP_BLOCKS) RESULTS=$(ECO2_CHECKS)/keep_bad PREVIOUS=$(SPARES_TOP)/9_final.odb \
	  ECO_CHANGE=$(ECO2)/change/change.tcl ECO_LAYERS=M2-M4 ECO_WIRE_LAYERS='M2 M3 M4' $(ECO2_MAP) $(PNR_RUN) flow/eco2.tcl && \
	  $(ECO2_LEFS) ECO_LAYERS=M2-M4 ECO_WIRE_LAYERS='M2 M3 M4' python3 scripts/eco_splice.py hold $(SPARES_TOP)/9_final.def \
	    $(ECO2_CHECKS)/keep_bad/8_eco2_open.def $(ECO2_CHECKS)/keep_bad/reports/touched_nets.txt \
	    $(ECO2_CHECKS)/keep_bad/scratch.def $(ECO2_CHECKS)/keep_bad/kept_wiring.txt ),\
	  FAIL [0-9]+ wires and vias above M4 would be lost)

eco2-twin: eco2-src
	tests/eco2_twin.sh $(ECO2_CHECKS)/twin

# the first form of the hold, which keeps the port register empty, and a hold that never holds a quote
eco2-twin-bad: eco2-src
	$(call refuse,eco2-twin-bad,CASE=tests/cases/eco2_open_form.patch tests/eco2_twin.sh $(ECO2_CHECKS)/twin_open,TWIN FAIL)

eco2-bench-bad: eco2-src
	$(call refuse,eco2-bench-bad,CASE=tests/cases/eco2_held_stuck.patch BUILD_DIR=$(ECO2_CHECKS)/bench_held_stuck \
	  tests/eco2_bench.sh '+test=refuse +hold',BENCH FAIL)

ECO2_SIGNOFF_STEPS := $(SPARES_SIGNOFF_STEPS) signoff-eco2-top check-xprop-eco2 check-scan-eco2 check-flat-eco2 \
  check-final-eco2 check-pins-eco2 ir-eco2 check-routes-eco2 check-masks-eco2 check-masks-bad eco2-keep-bad eco2-twin \
  eco2-twin-bad eco2-bench-bad

# the spare base and ECO 2 on their own, for a release run that is split in three; the lane's own sign-off comes
# first, since both tops' level and drop checks read it
signoff-eco2:
	@$(MAKE) --no-print-directory signoff SIGNOFF_STEPS='signoff-lane $(ECO2_SIGNOFF_STEPS)'

# hand-off views of ECO 2: the released lane's, and the top's own
VIEWS_ECO2 := build/views_eco2

.PHONY: views-eco2 summary-eco2 eco2-picture

# the change's region, the used spares and the touched nets' wiring by what the change kept and added
eco2-picture: eco2
	klayout -zz -r scripts/change_picture.py -rd base=$(SPARES_TOP)/9_final.def -rd def=$(ECO2_TOP)/9_final.def \
	  -rd touched=$(ECO2_TOP)/reports/touched_nets.txt -rd used=$(ECO2_TOP)/reports/spares_used.txt \
	  -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef" -rd title=qse_top_eco2 \
	  -rd image=doc/images/qse_top_eco2_change.png

views-eco2: eco2 views-reva
	$(call stage,$(VIEWS_ECO2)/stamps/top,$(ECO2_TOP)/9_final.odb $(ECO2_TOP)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS_ECO2),qse_top,$(ECO2_TOP)/9_final.odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(ECO2_TOP)/qse_top.gds $(VIEWS_ECO2)/qse_top.gds)
	cp $(VIEWS)/qse_lane* $(VIEWS_ECO2)/
	rm -rf $(VIEWS_ECO2)/work

summary-eco2:
	python3 scripts/summary.py --def $(ECO2_TOP)/9_final.def --signoff build/signoff/qse_top_eco2 \
	  --title "revision A with ECO 2" --out doc/pins_timing_reva_eco2.rst

# the patched limits, design and bench on the patched RTL
ci-eco2-signoff: eco2-src
	signoff run signoff/qse_top_eco2.toml --only lock,design,bench -j $(THREADS)
