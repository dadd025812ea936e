export DESIGN_NAME = fsa_reorder

# floorplan
export CORE_UTILIZATION = 56
# the core of the outline frozen with the RTL, 202.554 x 54.0 um with the margin
export CORE_WIDTH = 198.234
export CORE_HEIGHT = 49.68
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export IO_CONSTRAINTS = $(FLOW_DIR)/fsa_reorder.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M6
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib

export GUIDE_REGIONS =

# power grid
export PDN_TCL = $(FLOW_DIR)/grid_partition.tcl

# scan
export SCAN_EXEMPT =
export SCAN_CHAINS = clk:scan_in:scan_out

# placement
export PLACE_DENSITY = 0.62
export NUM_CORES = 4

# clock tree
export CTS_WIRE_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SINK_SLEW = 45
export SETUP_SLACK_MARGIN = 10
# Slew is repaired to 112 ps against the limit of 160, so that the B0 stepping's 120 ps is
# reached by the ECO without a wave of new buffers.
export SLEW_MARGIN = 30

# hold at global route, as in the bank: the inputs get 25 more than the rest
export HOLD_SLACK_MARGIN = 12
export HOLD_INPUT_MARGIN = 25
export HOLD_REPAIR_TCL = $(FLOW_DIR)/fsa_bank.hold.tcl

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# final
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(wildcard $(PLATFORM_DIR)/gds/fakeregfile_128x64.gds)
# The kit ships no layout of the register files, so they stay as empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeregfile_.*
