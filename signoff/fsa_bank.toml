include = "signoff/fsa_bank.limits.toml"
design = "designs/fsa_bank.json"

[vars]
layout = "build/pnr/fsa_bank"

[files]
synth = "build/fsa_bank/synth/fsa_bank.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsa_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsa_bank.sdc"]

# every port meets a register inside, and the partition keeps a quarter of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the reorder partition's slot memories, simulated in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chain, which the RTL leaves tied off"
