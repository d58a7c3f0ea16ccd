include = "signoff/gazelle_jrx.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "jrx_lane"
lef = "build/jrx_lane/jrx_lane.lef"
gds = "build/jrx_lane/jrx_lane.gds"
lib = { slow = "build/jrx_lane/jrx_lane_SS.lib", typical = "build/jrx_lane/jrx_lane_TT.lib", fast = "build/jrx_lane/jrx_lane_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gazelle_jrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gazelle_jrx.sdc"]

[files]
synth = "build/gazelle_jrx/1_synth.v"
def = "build/gazelle_jrx/6_final.def"
gds = "build/gazelle_jrx/gazelle_jrx.gds"
