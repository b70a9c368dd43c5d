# constraints
LANE_SDC_FUNC := constraints/qse_lane.func.sdc
LANE_SDC_SHIFT := constraints/qse_lane.shift.sdc

# floorplan: outline from the synthesized area at 54%, 90 um high
LANE_FLOORPLAN := CORE_UTILIZATION=54 LANE_HEIGHT=90

# placement: routing on M2 to M5, two chains on clk
LANE_PLACE := TOP_LAYER=M5 PLACE_DENSITY=0.68 SCAN_CHAINS='clk {0 1}'

# clock tree and repair: LVT tree buffers, skew bounded for the port registers, margins for what the flat
# timing of the top and the extraction add
LANE_MARGINS := SETUP_MARGIN=10 HOLD_MARGIN=10
LANE_CTS := CTS_ROOT=BUFx12f_ASAP7_75t_L CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
  CTS_MAX_SKEW=30 $(LANE_MARGINS)

# global routing: the platform's 25% on every layer
LANE_ROUTE := ROUTE_ADJUSTMENT=0.25 $(LANE_MARGINS)
LANE_ROUTE += CLOCK_LAYERS=M4-M5
