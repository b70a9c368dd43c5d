VIEWS := build/views
VIEWS_REVB := build/views_revb
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

.PHONY: views views-reva views-revb

views: views-reva views-revb views-eco1 views-1100 views-eco2

# $(call level_views,OUT,LEVEL,DATABASE,SETTINGS,FUNC_SDC,SDC_PREFIX)
# Liberty and parasitics one session a corner, so that each model has its own corner's clock-to-output, then the
# constraints of each mode.
define level_views
	for corner in $(VIEW_CORNERS); do \
	  DESIGN=$(2) RESULTS=$(1)/work VIEWS=$(1) PREVIOUS=$(3) SDC_FUNC=$(5) CORNERS=$$corner $(4) \
	    $(PNR_RUN) flow/views.tcl || exit 1; \
	done; \
	for mode in $(VIEW_MODES); do \
	  DESIGN=$(2) RESULTS=$(1)/work VIEWS=$(1) PREVIOUS=$(3) SDC=$(6).$$mode.sdc MODE=$$mode CORNERS=slow $(4) \
	    $(PNR_RUN) flow/views_sdc.tcl || exit 1; \
	done
endef

VIEW_INPUTS = flow/load.tcl flow/wire_rc.tcl tools/messages.tcl flow/views.tcl flow/views_sdc.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(LANE_SDC_FUNC) \
  $(LANE_SDC_SHIFT)

# revision A: the lane, then the top timed with the lane's own views
views-reva: top-finish
	$(call stage,$(VIEWS)/stamps/lane,$(LANE_FINAL).odb $(LANE)/qse_lane.gds $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS),qse_lane,$(LANE_FINAL).odb,,$(LANE_SDC_FUNC),constraints/qse_lane) && \
	  cp $(LANE)/qse_lane.gds $(VIEWS)/qse_lane.gds)
	$(call stage,$(VIEWS)/stamps/top,$(TOP_FINAL).odb $(TOP)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS),qse_top,$(TOP_FINAL).odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(TOP)/qse_top.gds $(VIEWS)/qse_top.gds)
	rm -rf $(VIEWS)/work

# revision B: the same lane, and its own top
views-revb: revb-finish views-reva
	$(call stage,$(VIEWS_REVB)/stamps/top,$(REVB_FINAL).odb $(REVB)/qse_top.gds $(TOP_BLOCK_FILES) $(VIEW_INPUTS),\
	  $(call level_views,$(VIEWS_REVB),qse_top,$(REVB_FINAL).odb,$(TOP_BLOCKS),$(TOP_SDC_FUNC),constraints/qse_top) && \
	  cp $(REVB)/qse_top.gds $(VIEWS_REVB)/qse_top.gds)
	cp $(VIEWS)/qse_lane* $(VIEWS_REVB)/
	rm -rf $(VIEWS_REVB)/work

# pin and timing summaries from the final layouts and their sign-off runs
.PHONY: summary
summary:
	python3 scripts/summary.py --def $(TOP_FINAL).def --signoff build/signoff/qse_top --title "revision A" \
	  --out doc/pins_timing_reva.rst
	python3 scripts/summary.py --def $(REVB_FINAL).def --signoff build/signoff/qse_top_revb --title "revision B" \
	  --out doc/pins_timing_revb.rst
	$(MAKE) --no-print-directory summary-eco1
	$(MAKE) --no-print-directory summary-1100
	$(MAKE) --no-print-directory summary-eco2
