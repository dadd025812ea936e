export DESIGN_NAME = fsa_top

# floorplan
# the partitions and the merge band set the outline, so the top has no utilization target
export CORE_UTILIZATION =
export CORE_MARGIN = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export CHANNEL_WIDTH = 4.32
export PORT_STRIP = 4.32
# At a share of 0.5 (a band of 30.24 um) global routing of the top left 11,583 tracks over the
# adjusted capacity, up to 120% in the middle of the band. At 0.375 (38.88 um) 198 were left, all
# beside the banks' read pins, and a taller band (41.04 um at 0.35) left as many.
export BAND_TRACK_SHARE = 0.375

# The merge's registers are not held in guide regions. During global placement a region is closed
# to every cell outside its group, and so the merge's gates, which synthesis leaves without module
# names, were pushed out of the band. With the regions, global routing overflowed by 80,000 tracks
# at a band of 30.24 um and still by 8,900 at 58.32 um, mostly in the east part.
export GUIDE_REGIONS =
export STRIP_PORTS = pl*
export IO_CONSTRAINTS = $(FLOW_DIR)/fsa_top.pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MAX_ROUTING_LAYER = M7
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PNR_BUILD)/fsa_bank/fsa_bank.lef $(PNR_BUILD)/fsa_reorder/fsa_reorder.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib

# partitions' timing views, each corner's own
BLOCK_VIEWS = $(foreach corner,slow typical fast,$(PNR_BUILD)/fsa_bank/fsa_bank_$(corner).lib \
  $(PNR_BUILD)/fsa_reorder/fsa_reorder_$(corner).lib)
SLOW_LIB_FILES += $(filter %_slow.lib,$(BLOCK_VIEWS))
FAST_LIB_FILES += $(filter %_fast.lib,$(BLOCK_VIEWS))

# power grid
export PDN_TCL = $(FLOW_DIR)/grid_top.tcl

# scan
export SCAN_EXEMPT = *sync.stage1* *reset_sync.stage2*
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] ts_clk:scan_in[1]:scan_out[1]

# placement
# At 0.55 global routing left 1,383 tracks over the adjusted capacity beside the banks' read pins,
# and at 0.45 it left 198.
export PLACE_DENSITY = 0.45
export NUM_CORES = 4

# clock tree
# The partitions stay on the clock net, so that the tree builder balances them by the insertion
# in their views. The flowlet table has none and goes onto the register tree.
export CTS_BALANCED_BLOCKS = fsa_bank fsa_reorder
export CTS_TRIM_TCL = $(FLOW_DIR)/trim.tcl
# Routed, the partitions' branches came up to 24 ps after the top's registers with the fastest
# tree buffer at their leaves, so their leaves may also be larger or SLVT. Five cells at most.
export CTS_TRIM_BUF_LIST = $(CTS_BUF_LIST) BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Timing repair at placement left four inputs of the spray engine (tm_dsc_valid, tm_dsc_kind and a
# hash bit) driving gates straight from the pin, which sign-off fails, so they are buffered again.
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SINK_SLEW = 45
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
export LINK_HOLD_MARGIN = 12
# Before hold repair, 4,602 of the ends short of the margin were scan inputs, against 664 inputs
# from the partitions' outputs and 172 others.
export HOLD_REPAIR_TCL = $(FLOW_DIR)/fsa_top.hold.tcl
export HOLD_MAX_BUFFER_PERCENT = 40
# Only the ends that miss the margin are repaired. The global routes read the banks' port registers
# up to 19 ps away from their extracted arrival (early in run 41, late in run 40), and the ECO
# aligns them again. Ends that met the margin on that reading were padded up to about 22 ps past
# it, which took 2,167 buffers on the read data into the merge's first level in run 41. Repaired
# to the margin alone, that level takes 134 and keeps 30 ps of hold once routed.
export HOLD_MISSED_ONLY = 1
# Slew is repaired to 112 ps against the limit of 160, so that the B0 stepping's 120 ps is
# reached by the ECO without a wave of new buffers.
export SLEW_MARGIN = 30

# timing ECO
# With the partitions' clock pins aligned in the ECO, u_bank0 comes 17 ps earlier than before and
# its link inputs lose that much setup slack. At the ECO's margin of 12 ps two rounds left -4.6 ps
# once routed, and a third round's slew repair took 16 ps more; at 20 ps one round left +11.3 ps.
export ECO_SETUP_MARGIN = 20

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25

# final
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export BLOCK_GDS_FILES = $(PNR_BUILD)/fsa_bank/final.gds $(PNR_BUILD)/fsa_reorder/final.gds
# The kit ships no layout of the memories, so they stay as empty cells in the GDS.
export GDS_ALLOW_EMPTY = fake(ram|regfile)_.*
