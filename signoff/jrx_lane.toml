include = "signoff/jrx_lane.limits.toml"
design = "designs/jrx_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
