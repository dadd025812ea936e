export DESIGN_NAME = fsa_top

# floorplan
# the partitions and the merge band set the outline, so the top has no utilization target
export CORE_UTILIZATION =
export CORE_MARGIN = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export CHANNEL_WIDTH = 4.32
export PORT_STRIP = 4.32
export BAND_TRACK_SHARE = 0.5
export GUIDE_REGIONS = merge_west merge_east
export STRIP_PORTS = pl*
export IO_CONSTRAINTS = $(FLOW_DIR)/fsa_top.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MAX_ROUTING_LAYER = M7
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PNR_BUILD)/fsa_bank/fsa_bank.lef $(PNR_BUILD)/fsa_reorder/fsa_reorder.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
  $(PNR_BUILD)/fsa_bank/fsa_bank_slow.lib $(PNR_BUILD)/fsa_reorder/fsa_reorder_slow.lib

# power grid
export PDN_TCL = $(FLOW_DIR)/grid_top.tcl

# scan
export SCAN_EXEMPT = *sync.stage1* *reset_sync.stage2*
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] ts_clk:scan_in[1]:scan_out[1]

# placement
export PLACE_DENSITY = 0.55
export NUM_CORES = 4
