include = "signoff/fsa_reorder.limits.toml"
design = "designs/fsa_reorder.json"
# The timing audit times every input port on its own, twice, and at SS it had not finished after
# 60 minutes in run 54, at a patience of 3 (its first pass took 53 minutes), while three
# partitions' runs shared the machine. A patience of 6 gives it 120 minutes.
patience = 6

[vars]
layout = "build/pnr/fsa_reorder-b0"

[files]
synth = "build/fsa_reorder/synth/fsa_reorder.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/b0/fsa_reorder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/fsa_reorder.sdc"]

# every port meets a register inside, and the partition keeps a quarter of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the kit's model of this macro has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the banks' memories, simulated in the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The configuration bus is as wide as the registers at every level, and the reorder engine's only
# written field is REORDER_TIMEOUT[15:0]. Its counters are cleared by any write, whatever the data.
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the reorder engine reads only cfg_wdata[15:0] of the shared 32-bit configuration bus"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chain, which the RTL leaves tied off"

# The B0 stepping is a timing ECO on the routed A0 database, which keeps its clock tree, pins and
# outline. The ECO script itself stops if a macro moves. The start is the A0 layout as a database
# that sign-off reads (tools/b0.mk writes it from the A0 DEF).
[frozen]
start = "$layout/start.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]

# New cells stay under 3% and moved cells under 5% of the 38,055 instances of the A0 database
# (its components less the fill cells), so at most 1,141 and 1,902.
[[goal]]
figure = "cells_added"
max = 1141

[[goal]]
figure = "cells_moved"
max = 1902
