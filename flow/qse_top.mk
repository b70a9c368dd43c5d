# constraints
TOP_SDC_FUNC := constraints/qse_top.func.sdc
TOP_SDC_SHIFT := constraints/qse_top.shift.sdc

# placement: routing on M2 to M7, chains 0 to 15 on clk with one lane chain each, chain 16 on ring_clk
TOP_PLACE = TOP_LAYER=M7 PLACE_DENSITY=0.60 SCAN_CHAINS='clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} ring_clk 16' \
  SCAN_BLOCK_CHAINS='qse_lane $(LANE)/reports/scan_chains.rpt'

# clock tree: a feeder on widely spaced M6 and M7 wires from the clock pin to the middle of the spine, where the
# tree of the top's registers (port registers included) starts and two buffers drive the lanes' clock pins, one
# for each half of the die. LANE_INSERTION holds the lanes' mean clock arrival at their registers less that at
# their pins, one file a corner, which the lane's views stage measures on its extracted wires; the core's tree
# is delayed at its root to meet the lanes' registers.
TOP_MARGINS := SETUP_MARGIN=10 HOLD_MARGIN=10
TOP_HOLD_CELLS := HOLD_CELLS='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R'
TOP_BALANCE = LANE_INSERTION=$(LANE)/views/qse_lane_%CORNER%.insertion \
  CTS_PAD_CELLS='BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L' CTS_DELAY_CELL=BUFx6f_ASAP7_75t_L \
  CTS_DELAY_OFFSET=70
TOP_CTS = CLOCK_LAYERS=M6-M7 CTS_ROOT=BUFx24_ASAP7_75t_L CTS_NDR=none \
  CTS_BUFFERS='BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
  CTS_MAX_SKEW=80 CTS_FEEDER_CELL=BUFx24_ASAP7_75t_L CTS_FEEDER_DISTANCE=160 CTS_LANE_CELL=BUFx24_ASAP7_75t_L \
  $(TOP_BALANCE) $(TOP_HOLD_CELLS) $(TOP_MARGINS)

# global routing: the platform's 25% on every layer
TOP_ROUTE := ROUTE_ADJUSTMENT=0.25 CLOCK_LAYERS=M6-M7 $(TOP_HOLD_CELLS) $(TOP_MARGINS)

# ECO on the routed top: the core root delay and the west port registers' clock trimmed on extracted wires, the
# input ports' hold cells made as small as their hold margin allows, then repair
TOP_ECO ?= 1
TOP_ECO_SETTINGS = CORE_TRIM=1 WEST_TRIM=1 PORT_HOLD_TRIM=1 $(TOP_BALANCE) $(TOP_ECO_EXTRA) \
  CORE_TRIM_SIZES='BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L'
