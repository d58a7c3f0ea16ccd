include = "signoff/jrx_lane.limits.toml"
design = "designs/jrx_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jrx_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jrx_lane.sdc"]

[files]
synth = "build/jrx_lane/1_synth.v"
def = "build/jrx_lane/6_final.def"
gds = "build/jrx_lane/jrx_lane.gds"

# lane port budgets, derived from the top's in constraints/jrx_lane.sdc
[[timing.port]]
name = ["phy_data*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["lane_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
