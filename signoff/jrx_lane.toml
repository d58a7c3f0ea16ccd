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
