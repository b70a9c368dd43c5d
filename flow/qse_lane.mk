# synthesis: the lane maps for area, with the half-size cells that the flow otherwise bars, so that its
# synthesized cells fit the outline frozen at 54% (the review findings R14 and R15 added 217 um2 of cells after
# the freeze); its critical cones are few, and it routes clean with them (runs/r11)
LANE_SYNTH := SYNTH_AREA=1 SYNTH_ALLOW='*xp*_ASAP7*'

# constraints
LANE_SDC_FUNC := constraints/qse_lane.func.sdc
LANE_SDC_SHIFT := constraints/qse_lane.shift.sdc

# floorplan: the outline frozen with the RTL, from 2,827.7 um2 of synthesized cells and 2,907.9 um2 of memories at
# 54% of the core (119.232 x 89.1 um inside two free rows north and south), 90 um high in an even number of rows
LANE_FLOORPLAN := CORE_UTILIZATION=54 LANE_OUTLINE='119.232 90.18'

# placement: routing on M2 to M5, two chains on clk
LANE_PLACE := TOP_LAYER=M5 PLACE_DENSITY=0.68 SCAN_CHAINS='clk {0 1}'

# clock tree and repair: LVT tree buffers, skew bounded for the port registers, memories clocked 30 ps ahead of
# the registers at the fast corner, margins for what the flat timing of the top and the extraction add
LANE_MARGINS := SETUP_MARGIN=10 HOLD_MARGIN=10
LANE_CTS := CTS_ROOT=BUFx12f_ASAP7_75t_L CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L' \
  CTS_MAX_SKEW=30 MEMORY_CLOCK_LEAD=30 $(LANE_MARGINS)

# global routing: the platform's 25% on every layer
LANE_ROUTE := ROUTE_ADJUSTMENT=0.25 $(LANE_MARGINS)
LANE_ROUTE += CLOCK_LAYERS=M4-M5
