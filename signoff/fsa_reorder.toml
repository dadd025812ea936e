include = "signoff/fsa_reorder.limits.toml"
design = "designs/fsa_reorder.json"

[vars]
layout = "build/pnr/fsa_reorder"

[files]
synth = "build/fsa_reorder/synth/fsa_reorder.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsa_reorder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsa_reorder.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chain, which the RTL leaves tied off"
