include tools/tools.mk
include flow/common.mk
include flow/qse_lane.mk
include flow/qse_top.mk

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

RTL := $(sort $(wildcard rtl/*.v))
TOP_RTL = $(RTL)
LANE := build/qse_lane
TOP := build/qse_top
LANE_VIEWS := $(LANE)/views

# $(call stage,NAME,INPUTS,COMMAND)
# Runs COMMAND unless INPUTS and COMMAND hash to the stamp of its last run, so a stage reruns when the
# content of what it reads changes, never for a date alone.
define stage
	$(shell mkdir -p $(dir $(1)) $(dir $(1))../logs)$(file >$(1).cmd,$(3))
	@if python3 scripts/stamp.py check $(1) $(1).cmd $(2); then \
	  echo "$(notdir $(1)): up to date"; \
	else \
	  rm -f $(1); echo "$(notdir $(1)): running"; start=$$(date +%s); \
	  if ! ( $(3) ) > $(dir $(1))../logs/$(notdir $(1)).log 2>&1; then \
	    tail -40 $(dir $(1))../logs/$(notdir $(1)).log; echo "$(notdir $(1)): failed"; exit 1; \
	  fi; \
	  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))../logs/times.txt; \
	  python3 scripts/stamp.py write $(1) $(1).cmd $(2); \
	fi
endef

.PHONY: bench-lanes all lane top lane-synth lane-floorplan lane-scan lane-pdn lane-gplace lane-place lane-abstract \
	lane-equiv lane-early top-synth top-synth-box top-floorplan top-scan top-pdn top-gplace top-place \
	top-early check check-top check-bad picture ci ci-lane-signoff ci-top-signoff versions clean lane-netlist \
	lane-cts lane-groute lane-route lane-eco lane-finish lane-views top-cts top-groute top-route top-eco top-finish \
	signoff signoff-lane signoff-top ir-top port-margins docs workload-seeds bench-probes rc-extract rc-lengths rc-fit rc-fit-bad \
	rc-clock rc-path hold-census

all: lane top

lane: lane-views
top: top-finish check-top

# lane

LANE_ENV = DESIGN=qse_lane RESULTS=$(LANE) SDC_FUNC=$(LANE_SDC_FUNC) DONT_USE='$(DONT_USE)' VT_LIST='$(VT_LIST)'

$(LANE)/rtl.f: $(RTL)
	$(shell mkdir -p $(LANE))$(file >$@,$(RTL))

# The lane's synthesis records how it built its operators (synth/choices.txt); a level of the same text at another
# clock may be built like it (LANE_LIKE).
lane-synth: $(LANE)/rtl.f
	$(call stage,$(LANE)/stamps/synth,$(RTL) $(LANE_SDC_FUNC) tools/synth.tcl $(LANE_LIKE),\
	  DONT_USE='$(DONT_USE)'$(if $(SYNTH_SLVT), SYNTH_SLVT=1) $(LANE_SYNTH) SYNTH_CHOICES=$(LANE)/synth/choices.txt \
	  $(if $(LANE_LIKE),SYNTH_LIKE=$(LANE_LIKE) )$(SYNTH_RUN) qse_lane $(LANE)/synth $(LANE_SDC_FUNC) $(LANE)/rtl.f)

lane-floorplan: lane-synth
	$(call stage,$(LANE)/stamps/floorplan,$(LANE)/synth/synth.v $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/lane_floorplan.tcl flow/pins_from.tcl $(LANE_PIN_SOURCE),\
	  $(LANE_ENV) NETLIST=$(LANE)/synth/synth.v $(LANE_FLOORPLAN)$(if $(LANE_PIN_SOURCE), PIN_SOURCE=$(LANE_PIN_SOURCE)) $(PNR_RUN) flow/lane_floorplan.tcl)

lane-scan: lane-floorplan
	$(call stage,$(LANE)/stamps/scan,$(LANE)/1_floorplan.odb flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/scan_swap.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/1_floorplan.odb $(PNR_RUN) flow/scan_swap.tcl)

lane-pdn: lane-scan
	$(call stage,$(LANE)/stamps/pdn,$(LANE)/2_scan.odb flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/lane_pdn.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/2_scan.odb $(PNR_RUN) flow/lane_pdn.tcl)

lane-gplace: lane-pdn
	$(call stage,$(LANE)/stamps/gplace,$(LANE)/3_pdn.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/global_place.tcl flow/scan_stitch.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/3_pdn.odb $(LANE_PLACE) $(PNR_RUN) flow/global_place.tcl)

lane-place: lane-gplace
	$(call stage,$(LANE)/stamps/place,$(LANE)/4_gplace.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/detail_place.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/4_gplace.odb $(LANE_PLACE) $(PNR_RUN) flow/detail_place.tcl)

# one session a corner, so that each view has its own corner's clock-to-output
lane-abstract: lane-place
	$(call stage,$(LANE)/stamps/abstract,$(LANE)/5_place.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/lane_abstract.tcl,\
	  for corner in slow typical fast; do \
	    $(LANE_ENV) RESULTS=$(LANE)/5_place PREVIOUS=$(LANE)/5_place.odb CORNERS=$$corner $(PNR_RUN) flow/lane_abstract.tcl || exit 1; \
	  done)

lane-netlist: lane-gplace
	$(call stage,$(LANE)/stamps/netlist,$(LANE)/4_gplace.odb flow/write_netlist.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/4_gplace.odb NETLIST_OUT=$(LANE)/4_gplace.v $(PNR_RUN) flow/write_netlist.tcl)

lane-equiv: lane-netlist
	$(call stage,$(LANE)/stamps/equiv,$(RTL) $(LANE)/4_gplace.v $(EQUIV_INPUTS),\
	  $(EQUIV_RUN) $(LANE)/equiv qse_lane $(LANE)/rtl.f $(LANE)/4_gplace.v $(LANE)/synth/stages)

lane-early: lane-place
	signoff run signoff/qse_lane.toml --early $(LANE)/5_place.def

# clock tree, routing and finishing on the placed lane
lane-cts: lane-place
	$(call stage,$(LANE)/stamps/cts,$(LANE)/5_place.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/lane_cts.tcl flow/scan_order.tcl tools/pnr_hooks.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/5_place.odb $(LANE_PLACE) $(LANE_CTS) $(PNR_HOOKS) $(PNR_RUN) flow/lane_cts.tcl)

lane-groute: lane-cts
	$(call stage,$(LANE)/stamps/groute,$(LANE)/6_cts.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/global_route.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/6_cts.odb $(LANE_PLACE) $(LANE_ROUTE) $(PNR_RUN) flow/global_route.tcl)

lane-route: lane-groute
	$(call stage,$(LANE)/stamps/route,$(LANE)/7_groute.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/detail_route.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/7_groute.odb $(LANE_PLACE) FILL_CELLS='$(FILL_CELLS)' $(PNR_RUN) flow/detail_route.tcl)

# ECO on the routed lane, used only with LANE_ECO=1: repair on extracted wires, then the touched nets are routed
# again (ECO_SPEF=build/signoff/qse_lane/parasitics/%CORNER%.spef takes sign-off's extraction instead)
lane-eco: lane-route
	$(call stage,$(LANE)/stamps/eco,$(LANE)/8_route.odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/eco.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/8_route.odb $(LANE_PLACE) $(LANE_MARGINS) FILL_CELLS='$(FILL_CELLS)' \
	    $(if $(ECO_SPEF),ECO_SPEF=$(ECO_SPEF)) $(PNR_RUN) flow/eco.tcl)

LANE_FINAL := $(LANE)/9_final
LANE_ROUTED := $(if $(LANE_ECO),$(LANE)/8_eco,$(LANE)/8_route)

lane-finish: $(if $(LANE_ECO),lane-eco,lane-route)
	$(call stage,$(LANE)/stamps/finish,$(LANE_ROUTED).odb $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/finish.tcl scripts/def2gds.py scripts/picture.py scripts/picture_view.py,\
	  $(LANE_ENV) PREVIOUS=$(LANE_ROUTED).odb $(PNR_RUN) flow/finish.tcl && \
	  klayout -zz -r scripts/def2gds.py -rd def=$(LANE_FINAL).def -rd out=$(LANE)/qse_lane.gds \
	    -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS)" -rd gds="$(CELL_GDS)" -rd empty='$(GDS_EMPTY)' && \
	  klayout -zz -r scripts/picture.py -rd def=$(LANE_FINAL).def -rd image=$(LANE_FINAL).png -rd title=$(notdir $(LANE)))

# hand-off views of the routed lane, one session a corner
lane-views: lane-finish
	$(call stage,$(LANE)/stamps/views,$(LANE_FINAL).odb $(LANE_FINAL).spef $(LANE_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/lane_views.tcl,\
	  for corner in slow typical fast; do \
	    $(LANE_ENV) RESULTS=$(LANE_VIEWS) PREVIOUS=$(LANE_FINAL).odb SPEF=$(LANE_FINAL).spef CORNERS=$$corner \
	      $(PNR_RUN) flow/lane_views.tcl || exit 1; \
	  done)

# top

TOP_ENV = DESIGN=qse_top RESULTS=$(TOP) SDC_FUNC=$(TOP_SDC_FUNC) DONT_USE='$(DONT_USE)' VT_LIST='$(VT_LIST)'

$(TOP)/rtl.f: $(TOP_RTL)
	$(shell mkdir -p $(TOP))$(file >$@,$(TOP_RTL))

# the lanes as black boxes timed by the routed lane's slow view
top-synth: $(TOP)/rtl.f lane-views
	$(call stage,$(TOP)/stamps/synth,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(LANE_VIEWS)/qse_lane_slow.lib,\
	  DONT_USE='$(DONT_USE)'$(if $(SYNTH_SLVT), SYNTH_SLVT=1) $(SYNTH_RUN) qse_top $(TOP)/synth $(TOP_SDC_FUNC) $(TOP)/rtl.f qse_lane $(LANE_VIEWS)/qse_lane_slow.lib)

# the same without the lane's view, for a check of the constraints before the lane is placed
top-synth-box: $(TOP)/rtl.f
	$(call stage,$(TOP)/stamps/synth_box,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_top $(TOP)/synth_box $(TOP_SDC_FUNC) $(TOP)/rtl.f qse_lane)

top-early: top-synth-box
	signoff run signoff/qse_top.toml --early $(TOP)/synth_box/synth.v

TOP_BLOCKS = BLOCK_LEFS=$(LANE_VIEWS)/qse_lane.lef BLOCK_VIEWS=$(LANE_VIEWS)/qse_lane_%CORNER%.lib
TOP_BLOCK_FILES = $(LANE_VIEWS)/qse_lane.lef $(LANE_VIEWS)/qse_lane_slow.lib $(LANE_VIEWS)/qse_lane_fast.lib \
  $(LANE_VIEWS)/qse_lane_slow.insertion $(LANE_VIEWS)/qse_lane_fast.insertion

top-floorplan: top-synth
	$(call stage,$(TOP)/stamps/floorplan,$(TOP)/synth/synth.v $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/top_floorplan.tcl flow/pins_from.tcl $(TOP_PIN_SOURCE),\
	  $(TOP_ENV) $(TOP_BLOCKS) NETLIST=$(TOP)/synth/synth.v$(if $(TOP_PIN_SOURCE), PIN_SOURCE=$(TOP_PIN_SOURCE))$(if $(SPINE_HEIGHT), SPINE_HEIGHT=$(SPINE_HEIGHT)) $(PNR_RUN) flow/top_floorplan.tcl)

top-scan: top-floorplan
	$(call stage,$(TOP)/stamps/scan,$(TOP)/1_floorplan.odb flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/scan_swap.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/1_floorplan.odb $(PNR_RUN) flow/scan_swap.tcl)

top-pdn: top-scan
	$(call stage,$(TOP)/stamps/pdn,$(TOP)/2_scan.odb flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/top_pdn.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/2_scan.odb $(PNR_RUN) flow/top_pdn.tcl)

top-gplace: top-pdn
	$(call stage,$(TOP)/stamps/gplace,$(TOP)/3_pdn.odb $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/global_place.tcl flow/scan_stitch.tcl \
	  $(LANE)/reports/scan_chains.rpt,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/3_pdn.odb $(TOP_PLACE) $(PNR_RUN) flow/global_place.tcl)

top-place: top-gplace
	$(call stage,$(TOP)/stamps/place,$(TOP)/4_gplace.odb $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/detail_place.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/4_gplace.odb $(TOP_PLACE) $(PNR_RUN) flow/detail_place.tcl)

# clock tree, routing and finishing on the placed top, or on the top with its spare cells
TOP_PLACE_STAGE ?= top-place
TOP_PLACED ?= $(TOP)/5_place
top-cts: $(TOP_PLACE_STAGE)
	$(call stage,$(TOP)/stamps/cts,$(TOP_PLACED).odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/top_cts.tcl flow/scan_order.tcl tools/pnr_hooks.tcl \
	  $(LANE)/reports/scan_chains.rpt,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP_PLACED).odb $(TOP_PLACE) $(TOP_CTS) $(PNR_HOOKS) $(PNR_RUN) flow/top_cts.tcl)

top-groute: top-cts
	$(call stage,$(TOP)/stamps/groute,$(TOP)/6_cts.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/global_route.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/6_cts.odb $(TOP_PLACE) $(TOP_ROUTE) $(PNR_RUN) flow/global_route.tcl)

top-route: top-groute
	$(call stage,$(TOP)/stamps/route,$(TOP)/7_groute.odb $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/detail_route.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/7_groute.odb $(TOP_PLACE) FILL_CELLS='$(FILL_CELLS)' $(PNR_RUN) flow/detail_route.tcl)

# ECO on the routed top, on by default (TOP_ECO in flow/qse_top.mk): the west tap trimmed, then repair
top-eco: top-route
	$(call stage,$(TOP)/stamps/eco,$(TOP)/8_route.odb $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/eco.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/8_route.odb $(TOP_PLACE) $(TOP_HOLD_CELLS) $(TOP_MARGINS) $(TOP_ECO_SETTINGS) \
	    FILL_CELLS='$(FILL_CELLS)' $(if $(ECO_SPEF),ECO_SPEF=$(ECO_SPEF)) $(PNR_RUN) flow/eco.tcl)

TOP_FINAL := $(TOP)/9_final
TOP_ROUTED := $(if $(TOP_ECO),$(TOP)/8_eco,$(TOP)/8_route)

top-finish: $(if $(TOP_ECO),top-eco,top-route) lane-finish
	$(call stage,$(TOP)/stamps/finish,$(TOP_ROUTED).odb $(TOP_BLOCK_FILES) $(LANE)/qse_lane.gds $(TOP_SDC_FUNC) flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/finish.tcl scripts/def2gds.py scripts/picture.py scripts/picture_view.py,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP_ROUTED).odb $(PNR_RUN) flow/finish.tcl && \
	  klayout -zz -r scripts/def2gds.py -rd def=$(TOP_FINAL).def -rd out=$(TOP)/qse_top.gds \
	    -rd lefs="$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef" -rd gds="$(CELL_GDS) $(LANE)/qse_lane.gds" \
	    -rd empty='$(GDS_EMPTY)' && \
	  klayout -zz -r scripts/picture.py -rd def=$(TOP_FINAL).def -rd image=$(TOP_FINAL).png \
	    -rd blocks=$(abspath $(LANE_VIEWS)/qse_lane.lef) -rd title=$(notdir $(TOP)) -rd block_label=$(notdir $(LANE)))

# sign-off, one level at a time: each run is memory-bound, and the top's needs the lane's
# SIGNOFF_FLAGS=--record writes a release run's figures to runs/signoff.csv
signoff-lane: lane-views
	signoff run signoff/qse_lane.toml $(SIGNOFF_FLAGS)

signoff-top: top-finish
	signoff run signoff/qse_top.toml $(SIGNOFF_FLAGS)

# The two levels' static drops add up: each rail is held to the 3% that the lane's 1.2% and the top's 1.8% share.
ir-top:
	python3 scripts/ir_total.py build/signoff/qse_lane/report.json build/signoff/qse_top/report.json

# the port paths' margins by interface and the top's hold cells, on sign-off's extraction, one session a corner;
# PORTS_LAYOUT and PORTS_SIGNOFF name another build's top and its sign-off folder
PORTS_LAYOUT ?= $(TOP)/9_final.odb
PORTS_SIGNOFF ?= build/signoff/qse_top
PORTS_VIEWS ?= $(LANE_VIEWS)
port-margins:
	@mkdir -p build/checks/ports
	@for corner in slow fast; do \
	  tag=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/'); \
	  $(TOP_ENV) BLOCK_LEFS=$(PORTS_VIEWS)/qse_lane.lef BLOCK_VIEWS=$(PORTS_VIEWS)/qse_lane_%CORNER%.lib \
	    RESULTS=build/checks/ports PREVIOUS=$(PORTS_LAYOUT) CORNERS=$$corner SPEF=$(PORTS_SIGNOFF)/parasitics/$$tag.spef \
	    OUT=build/checks/ports/$$corner.txt $(PNR_RUN) scripts/port_margins.tcl > build/checks/ports/$$corner.log 2>&1 \
	    || { tail -5 build/checks/ports/$$corner.log; exit 1; }; \
	  cat build/checks/ports/$$corner.txt; \
	done

# hold cells by place, the scan chains' neighbour pairs and the clock gates' share, each level on sign-off's fast
# extraction, and the sign-off run's power by part; CENSUS_BUILD and CENSUS_SIGNOFF name another build, and
# CENSUS_TOPS the top layouts (qse_top_revb, qse_top_eco1, qse_top_revb_eco1 too)
CENSUS_BUILD ?= build
CENSUS_TOPS ?= qse_top
CENSUS_SIGNOFF ?= $(CENSUS_BUILD)/signoff
CENSUS := build/checks/census
hold-census:
	@mkdir -p $(CENSUS)
	@DESIGN=qse_lane SDC_FUNC=$(LANE_SDC_FUNC) RESULTS=$(CENSUS)/qse_lane PREVIOUS=$(CENSUS_BUILD)/qse_lane/9_final.odb \
	  CORNERS=fast SPEF=$(CENSUS_SIGNOFF)/qse_lane/parasitics/FF.spef OUT=$(CENSUS)/qse_lane.txt $(LANE_MARGINS) \
	  $(PNR_RUN) scripts/hold_census.tcl > $(CENSUS)/qse_lane.log 2>&1 || { tail -5 $(CENSUS)/qse_lane.log; exit 1; }
	@cat $(CENSUS)/qse_lane.txt
	@for top in $(CENSUS_TOPS); do \
	  $(TOP_ENV) BLOCK_VIEWS=$(CENSUS_BUILD)/qse_lane/views/qse_lane_%CORNER%.lib RESULTS=$(CENSUS)/$$top \
	    SCAN_BLOCK_CHAINS='qse_lane $(CENSUS_BUILD)/qse_lane/reports/scan_chains.rpt' \
	    LANE_INSERTION=$(CENSUS_BUILD)/qse_lane/views/qse_lane_%CORNER%.insertion PREVIOUS=$(CENSUS_BUILD)/$$top/9_final.odb \
	    CORNERS=fast SPEF=$(CENSUS_SIGNOFF)/$$top/parasitics/FF.spef OUT=$(CENSUS)/$$top.txt $(TOP_MARGINS) \
	    $(PNR_RUN) scripts/hold_census.tcl > $(CENSUS)/$$top.log 2>&1 || { tail -5 $(CENSUS)/$$top.log; exit 1; }; \
	  echo "== $$top"; cat $(CENSUS)/$$top.txt; \
	done
	@python3 scripts/power_split.py $(CENSUS_SIGNOFF)/qse_lane $(addprefix $(CENSUS_SIGNOFF)/,$(CENSUS_TOPS))

# every step runs, and the target fails at the end if any step failed
SIGNOFF_STEPS = signoff-lane signoff-top signoff-revb $(SIGNOFF_CHECKS) ir-top check-pins check-final-revb check-flat-revb \
  check-scan-revb $(ECO1_SIGNOFF_STEPS) $(GRADE_SIGNOFF_STEPS) $(ECO2_SIGNOFF_STEPS) $(TOP6_SIGNOFF_STEPS)

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff steps failed:$${failed:- none}"; \
	test -z "$$failed"

# wire values fitted to sign-off's extraction

RC := build/rc
RC_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_SPEF = build/signoff/$(1)/parasitics/SS.spef
RC_TOP_BLOCK := BLOCK_VIEWS=$(LANE_VIEWS)/qse_lane_%CORNER%.lib

# the top's global routes are compared with an extraction of their own routing, before the ECO
rc-extract:
	@mkdir -p $(RC)
	LEFS='$(CELL_LEFS) $(MEMORY_LEFS) $(LANE_VIEWS)/qse_lane.lef' DEF=$(TOP)/8_route.def SPEF=$(RC)/qse_top_8_route.spef \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_rc.tcl > $(RC)/extract.log 2>&1

rc-lengths:
	@mkdir -p $(RC)/lengths
	DESIGN=qse_lane RESULTS=$(RC)/work PREVIOUS=$(LANE)/7_groute.odb CORNERS=slow OUT=$(RC)/lengths/qse_lane \
	  $(PNR_RUN) scripts/rc_lengths.tcl > $(RC)/lengths/qse_lane.log 2>&1
	DESIGN=qse_top RESULTS=$(RC)/work PREVIOUS=$(TOP)/7_groute.odb CORNERS=slow OUT=$(RC)/lengths/qse_top \
	  $(RC_TOP_BLOCK) $(PNR_RUN) scripts/rc_lengths.tcl > $(RC)/lengths/qse_top.log 2>&1

RC_FIT = python3 scripts/fit_rc.py fit --lef $(RC_LEF) --platform $(PLATFORM_DIR)/setRC.tcl \
  --level qse_lane $(LANE)/9_final.def $(call RC_SPEF,qse_lane) --level qse_top $(TOP)/9_final.def $(call RC_SPEF,qse_top)

rc-fit: rc-extract rc-lengths
	$(RC_FIT) --groute qse_lane $(RC)/lengths/qse_lane $(call RC_SPEF,qse_lane) \
	  --groute qse_top $(RC)/lengths/qse_top $(RC)/qse_top_8_route.spef --out flow/wire_rc.tcl --report $(RC)/fit.txt

# the generator must refuse a cut-short extraction
rc-fit-bad:
	@mkdir -p $(RC)
	python3 tests/cases/spef_cut.py $(call RC_SPEF,qse_lane) $(RC)/qse_lane_cut.spef
	@if python3 scripts/fit_rc.py fit --lef $(RC_LEF) --platform $(PLATFORM_DIR)/setRC.tcl \
	    --level qse_lane $(LANE)/9_final.def $(RC)/qse_lane_cut.spef --out $(RC)/bad.tcl --report $(RC)/bad.txt \
	    > $(RC)/bad.log 2>&1; then echo "fit_rc passed a cut-short extraction"; exit 1; fi
	@grep -q 'the file is cut short' $(RC)/bad.log || { cat $(RC)/bad.log; echo "fit_rc failed for another reason"; exit 1; }
	@echo "fit_rc refused: $$(cat $(RC)/bad.log)"

# mean clock arrival by group, platform and fitted estimates against extraction, one session a corner
rc-clock:
	@mkdir -p $(RC)/clock $(RC)/estimates/qse_lane $(RC)/estimates/qse_top
	@for run in "qse_lane routed $(LANE)/9_final.odb $(call RC_SPEF,qse_lane) M5" \
	    "qse_lane groute $(LANE)/7_groute.odb $(call RC_SPEF,qse_lane) M5" \
	    "qse_top routed $(TOP)/9_final.odb $(call RC_SPEF,qse_top) M6" \
	    "qse_top groute $(TOP)/7_groute.odb $(RC)/qse_top_8_route.spef M6"; do \
	  set -- $$run; \
	  for corner in slow fast; do \
	    views=; if [ $$1 = qse_top ]; then views='$(LANE_VIEWS)/qse_lane_%CORNER%.lib'; fi; \
	    DESIGN=$$1 RESULTS=$(RC)/work PREVIOUS=$$3 CORNERS=$$corner STAGE=$$2 SPEF=$$4 WIRE_LAYER=$$5 \
	      SDC_FUNC=constraints/$$1.func.sdc RC_FILE=flow/wire_rc.tcl OUT=$(RC)/clock/$$1_$$2_$$corner.txt \
	      ESTIMATES=$(RC)/estimates/$$1 BLOCK_VIEWS="$$views" $(PNR_RUN) scripts/rc_clock.tcl \
	      > $(RC)/clock/$$1_$$2_$$corner.log 2>&1 || { tail -5 $(RC)/clock/$$1_$$2_$$corner.log; exit 1; }; \
	  done; \
	done
	@python3 scripts/fit_rc.py table $(RC)/clock/*.txt

# the common clock path's arrivals arc by arc, and each net's share of the estimate's error, on the top's global
# routes against the extraction of its routing and on the routed top against sign-off's
RC_PATH_NETS := clk clkbuf_feeder*_net clkbuf_lanes_*_net clkbuf_core_delay*_net clknet_0_clk
rc-path: rc-extract
	@mkdir -p $(RC)/path/nets $(RC)/path/estimates
	@rm -f $(RC)/path/*.txt $(RC)/path/*.steps
	python3 scripts/spef_nets.py $(RC)/qse_top_8_route.spef $(RC)/path/nets/groute $(RC_PATH_NETS)
	python3 scripts/spef_nets.py $(call RC_SPEF,qse_top) $(RC)/path/nets/routed $(RC_PATH_NETS)
	@for run in "groute $(TOP)/7_groute.odb $(RC)/qse_top_8_route.spef" "routed $(TOP)/9_final.odb build/signoff/qse_top/parasitics/%TAG%.spef"; do \
	  set -- $$run; \
	  for corner in slow fast; do \
	    tag=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/'); \
	    $(TOP_ENV) $(RC_TOP_BLOCK) RESULTS=$(RC)/path/work PREVIOUS=$$2 CORNERS=$$corner STAGE=$$1 \
	      SPEF=$$(echo $$3 | sed "s/%TAG%/$$tag/") NET_SPEFS=$(RC)/path/nets/$$1_%NET%.spef RC_FILE=flow/wire_rc.tcl \
	      OUT=$(RC)/path/$$1_$$corner.txt ESTIMATES=$(RC)/path/estimates $(PNR_RUN) scripts/rc_clock_path.tcl \
	      > $(RC)/path/$$1_$$corner.log 2>&1 || { tail -5 $(RC)/path/$$1_$$corner.log; exit 1; }; \
	  done; \
	done
	@python3 scripts/rc_clock_path.py $(RC)/path/groute_*.txt $(RC)/path/routed_*.txt
	@python3 scripts/rc_clock_path.py --shares $(RC)/path/*.steps

# checks

CHECK = openroad -python -exit scripts/check_floorplan.py

check: lane-place
	$(CHECK) flow/qse_lane.check.json $(LANE)/5_place.def > $(LANE)/logs/check.log 2>&1 || \
	  { grep -E '^FAIL|^check' $(LANE)/logs/check.log; exit 1; }
	@grep -E '^scan|^outline|^check' $(LANE)/logs/check.log

check-top: top-place lane-abstract
	$(CHECK) flow/qse_top.check.json $(TOP)/5_place.def > $(TOP)/logs/check.log 2>&1 || \
	  { grep -E '^FAIL|^check' $(TOP)/logs/check.log; exit 1; }
	@grep -E '^scan|^outline|^check' $(TOP)/logs/check.log

# a lane whose pins were moved to the south edge must be refused, and for that reason
check-bad: lane-place
	python3 tests/cases/pins_south.py $(LANE)/5_place.def $(LANE)/pins_south.def
	@if $(CHECK) flow/qse_lane.check.json $(LANE)/pins_south.def > $(LANE)/logs/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a lane with its pins on the south edge"; exit 1; \
	fi
	@grep -q '^FAIL pin side: .* is on the south edge' $(LANE)/logs/check_bad.log || \
	  { tail -5 $(LANE)/logs/check_bad.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan refused the lane with its pins on the south edge"

picture: lane-place top-place
	klayout -zz -r scripts/picture.py -rd def=$(LANE)/5_place.def -rd image=$(LANE)/5_place.png -rd title=$(notdir $(LANE))
	klayout -zz -r scripts/picture.py -rd def=$(TOP)/5_place.def -rd image=$(TOP)/5_place.png \
	  -rd blocks=$(LANE_VIEWS)/qse_lane.lef -rd title=$(notdir $(TOP)) -rd block_label=$(notdir $(LANE))

versions:
	@$(TOOL_VERSIONS)

# continuous integration

CI_STEPS := ci-lane-signoff ci-top-signoff ci-eco1-signoff ci-1100-signoff ci-eco2-signoff ci-top6-signoff top6-early top6-overflow own-tests eco1-counts bench-lanes lane-place lane-equiv lane-early top-early check check-bad docs

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the workload on five seeds, and the memory enables checked by bound probes, both outside the sign-off command
workload-seeds:
	BUILD_DIR=build/seeds tests/workload_seeds.sh

bench-probes:
	BUILD_DIR=build/probes tests/bench_probes.sh
	BUILD_DIR=build/probes_bad tests/bench_probes.sh --case tests/cases/theo_ce_stuck.patch

# every document read with plain docutils, and a Sphinx role refused
docs:
	python3 scripts/check_docs.py doc/*.rst runs/*.rst tools/README.rst tools/log_excerpts.rst
	@if python3 scripts/check_docs.py tests/cases/doc_sphinx_role.rst > /dev/null; then \
	  echo "check_docs passed a document with a Sphinx role"; exit 1; fi
	@echo "check_docs refused a document with a Sphinx role"

# short runs at 6 and 7 lanes, which the sign-off bench cannot make since it takes the top's default
bench-lanes:
	BUILD_DIR=build/bench tests/bench_lanes.sh 6 7

ci-lane-signoff:
	signoff run signoff/qse_lane.toml --only lock,design,bench,coverage -j $(THREADS)

ci-top-signoff:
	signoff run signoff/qse_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

clean:
	rm -rf $(LANE) $(TOP)

include flow/checks.mk
include flow/revb.mk
include flow/views.mk
include flow/eco1.mk
include flow/eco1_tests.mk
include flow/grade1100.mk
include flow/spares.mk
include flow/eco2.mk
include flow/top6.mk
include flow/top6_bench.mk
include flow/top6_overflow.mk
include flow/own_tests.mk
