# cells kept out of synthesis and repair: weak and half-size cells crowd the pins, flops without a scan
# twin, latches, and clock gates other than those instantiated (the lane's synthesis frees the half-size ones)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHLx* DLLx*

# threshold voltages whose views placement, repair and the timing scripts load
VT_LIST ?= LVT RVT

# platform views for the routed stages and the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MEMORIES := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# The memories ship no layout, so they stay empty cells in the GDS and sign-off takes them by their LEF pins.
GDS_EMPTY := ^fake(ram7?|regfile)_

# rows are filled before detailed routing, in both thresholds
FILL_CELLS := FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
  DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*
