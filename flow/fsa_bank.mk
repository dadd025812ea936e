export DESIGN_NAME = fsa_bank

# floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fsa_bank.macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/fsa_bank.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M6
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

export GUIDE_REGIONS =

# power grid
export PDN_TCL = $(FLOW_DIR)/grid_partition.tcl

# scan
export SCAN_EXEMPT =
export SCAN_CHAINS = clk:scan_in:scan_out

# placement
export PLACE_DENSITY = 0.62
export NUM_CORES = 4
