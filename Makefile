include tools/tools.mk
include flow/common.mk
include flow/qse_lane.mk
include flow/qse_top.mk

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

RTL := $(sort $(wildcard rtl/*.v))
LANE := build/qse_lane
TOP := build/qse_top
LANE_VIEWS := $(LANE)/5_place/views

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

.PHONY: all lane top lane-synth lane-floorplan lane-scan lane-pdn lane-gplace lane-place lane-abstract \
	lane-equiv lane-early top-synth top-synth-box top-floorplan top-scan top-pdn top-gplace top-place \
	top-early check check-top check-bad picture ci ci-lane-signoff ci-top-signoff versions clean lane-netlist

all: lane top

lane: lane-abstract
top: top-place check-top

# lane

LANE_ENV = DESIGN=qse_lane RESULTS=$(LANE) SDC_FUNC=$(LANE_SDC_FUNC) DONT_USE='$(DONT_USE)'

$(LANE)/rtl.f: $(RTL)
	$(shell mkdir -p $(LANE))$(file >$@,$(RTL))

lane-synth: $(LANE)/rtl.f
	$(call stage,$(LANE)/stamps/synth,$(RTL) $(LANE_SDC_FUNC) tools/synth.tcl,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_lane $(LANE)/synth $(LANE_SDC_FUNC) $(LANE)/rtl.f)

lane-floorplan: lane-synth
	$(call stage,$(LANE)/stamps/floorplan,$(LANE)/synth/synth.v $(LANE_SDC_FUNC) flow/load.tcl flow/lane_floorplan.tcl,\
	  $(LANE_ENV) NETLIST=$(LANE)/synth/synth.v $(LANE_FLOORPLAN) $(PNR_RUN) flow/lane_floorplan.tcl)

lane-scan: lane-floorplan
	$(call stage,$(LANE)/stamps/scan,$(LANE)/1_floorplan.odb flow/load.tcl flow/scan_swap.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/1_floorplan.odb $(PNR_RUN) flow/scan_swap.tcl)

lane-pdn: lane-scan
	$(call stage,$(LANE)/stamps/pdn,$(LANE)/2_scan.odb flow/load.tcl flow/lane_pdn.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/2_scan.odb $(PNR_RUN) flow/lane_pdn.tcl)

lane-gplace: lane-pdn
	$(call stage,$(LANE)/stamps/gplace,$(LANE)/3_pdn.odb $(LANE_SDC_FUNC) flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/3_pdn.odb $(LANE_PLACE) $(PNR_RUN) flow/global_place.tcl)

lane-place: lane-gplace
	$(call stage,$(LANE)/stamps/place,$(LANE)/4_gplace.odb $(LANE_SDC_FUNC) flow/load.tcl flow/detail_place.tcl,\
	  $(LANE_ENV) PREVIOUS=$(LANE)/4_gplace.odb $(LANE_PLACE) $(PNR_RUN) flow/detail_place.tcl)

# one session a corner, so that each view has its own corner's clock-to-output
lane-abstract: lane-place
	$(call stage,$(LANE)/stamps/abstract,$(LANE)/5_place.odb $(LANE_SDC_FUNC) flow/load.tcl flow/lane_abstract.tcl,\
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

# top

TOP_ENV = DESIGN=qse_top RESULTS=$(TOP) SDC_FUNC=$(TOP_SDC_FUNC) DONT_USE='$(DONT_USE)'

$(TOP)/rtl.f: $(RTL)
	$(shell mkdir -p $(TOP))$(file >$@,$(RTL))

# the lanes as black boxes timed by the placed lane's slow view
top-synth: $(TOP)/rtl.f lane-abstract
	$(call stage,$(TOP)/stamps/synth,$(RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(LANE_VIEWS)/qse_lane_slow.lib,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_top $(TOP)/synth $(TOP_SDC_FUNC) $(TOP)/rtl.f qse_lane $(LANE_VIEWS)/qse_lane_slow.lib)

# the same without the lane's view, for a check of the constraints before the lane is placed
top-synth-box: $(TOP)/rtl.f
	$(call stage,$(TOP)/stamps/synth_box,$(RTL) $(TOP_SDC_FUNC) tools/synth.tcl,\
	  DONT_USE='$(DONT_USE)' $(SYNTH_RUN) qse_top $(TOP)/synth_box $(TOP_SDC_FUNC) $(TOP)/rtl.f qse_lane)

top-early: top-synth-box
	signoff run signoff/qse_top.toml --early $(TOP)/synth_box/synth.v

TOP_BLOCKS = BLOCK_LEFS=$(LANE_VIEWS)/qse_lane.lef BLOCK_VIEWS=$(LANE_VIEWS)/qse_lane_%CORNER%.lib
TOP_BLOCK_FILES = $(LANE_VIEWS)/qse_lane.lef $(LANE_VIEWS)/qse_lane_slow.lib $(LANE_VIEWS)/qse_lane_fast.lib

top-floorplan: top-synth
	$(call stage,$(TOP)/stamps/floorplan,$(TOP)/synth/synth.v $(TOP_BLOCK_FILES) $(TOP_SDC_FUNC) flow/load.tcl flow/top_floorplan.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) NETLIST=$(TOP)/synth/synth.v $(PNR_RUN) flow/top_floorplan.tcl)

top-scan: top-floorplan
	$(call stage,$(TOP)/stamps/scan,$(TOP)/1_floorplan.odb flow/load.tcl flow/scan_swap.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/1_floorplan.odb $(PNR_RUN) flow/scan_swap.tcl)

top-pdn: top-scan
	$(call stage,$(TOP)/stamps/pdn,$(TOP)/2_scan.odb flow/load.tcl flow/top_pdn.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/2_scan.odb $(PNR_RUN) flow/top_pdn.tcl)

top-gplace: top-pdn
	$(call stage,$(TOP)/stamps/gplace,$(TOP)/3_pdn.odb $(TOP_SDC_FUNC) flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/3_pdn.odb $(TOP_PLACE) $(PNR_RUN) flow/global_place.tcl)

top-place: top-gplace
	$(call stage,$(TOP)/stamps/place,$(TOP)/4_gplace.odb $(TOP_SDC_FUNC) flow/load.tcl flow/detail_place.tcl,\
	  $(TOP_ENV) $(TOP_BLOCKS) PREVIOUS=$(TOP)/4_gplace.odb $(TOP_PLACE) $(PNR_RUN) flow/detail_place.tcl)

# checks

CHECK = openroad -python -exit scripts/check_floorplan.py

check: lane-place
	$(CHECK) flow/qse_lane.check.json $(LANE)/5_place.def > $(LANE)/logs/check.log 2>&1 || \
	  { grep -E '^FAIL|^check' $(LANE)/logs/check.log; exit 1; }
	@grep -E '^scan|^outline|^check' $(LANE)/logs/check.log

check-top: top-place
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
	klayout -zz -r scripts/picture.py -rd def=$(LANE)/5_place.def -rd image=$(LANE)/5_place.png
	klayout -zz -r scripts/picture.py -rd def=$(TOP)/5_place.def -rd image=$(TOP)/5_place.png \
	  -rd blocks=$(LANE_VIEWS)/qse_lane.lef

versions:
	@$(TOOL_VERSIONS)

# continuous integration

CI_STEPS := ci-lane-signoff ci-top-signoff lane-place lane-equiv lane-early top-early check check-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-signoff:
	signoff run signoff/qse_lane.toml --only lock,design,bench

ci-top-signoff:
	signoff run signoff/qse_top.toml --only lock,design,bench

clean:
	rm -rf $(LANE) $(TOP)
