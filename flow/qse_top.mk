# constraints
TOP_SDC_FUNC := constraints/qse_top.func.sdc
TOP_SDC_SHIFT := constraints/qse_top.shift.sdc

# placement: routing on M2 to M7, chains 0 to 2 on clk through the lanes' two chains each, chain 3 on ring_clk
TOP_PLACE := TOP_LAYER=M7 PLACE_DENSITY=0.60 SCAN_CHAINS='clk {0 1 2} ring_clk 3' \
  SCAN_BLOCK_CHAINS='qse_lane {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}'
