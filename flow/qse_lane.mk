# constraints
LANE_SDC_FUNC := constraints/qse_lane.func.sdc
LANE_SDC_SHIFT := constraints/qse_lane.shift.sdc

# floorplan: outline from the synthesized area at 54%, 90 um high
LANE_FLOORPLAN := CORE_UTILIZATION=54 LANE_HEIGHT=90

# placement: routing on M2 to M5, two chains on clk
LANE_PLACE := TOP_LAYER=M5 PLACE_DENSITY=0.68 SCAN_CHAINS='clk {0 1}'
