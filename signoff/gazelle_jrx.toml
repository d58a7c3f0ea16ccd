include = ["signoff/gazelle_jrx.limits.toml", "signoff/gazelle_jrx_power.toml"]
# The supply bumps are fed in as sources. The deskew SRAMs, clocked in most cycles, draw about 4.3 mW each in their
# typical-only view at the workload, above the 3 mW that the specification assumes, so their power is left as it is.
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

# [frozen] is not applicable: release 1.5 is a full-layer revision, built from the RTL through every stage, and
# no layer is held from an earlier layout.

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops and stitches them into chain 8, so scan_out[8] is tied low in the RTL and in the synthesized netlist; chains 0 to 7 are the lanes' own, wired from port to port in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch of chain 8 where it steps from the cfg_clk flops to the core_clk flops, clocked by cfg_clk and open while cfg_clk is low, so the core_clk flop after it meets hold in shift whatever the skew between the two trees; only the scan input of that flop reads it, which scan_en = 0 deselects outside shift"

# unused AXI bits
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1:0 are ignored, and no register has a writable bit above bit 20, so write data bits 31:21 and the strobe of byte 3 are ignored on write"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset.release_stage", "u_cfg_reset.release_stage"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own reset synchronizer, which asserts at once and releases on its clock"

# The reset scheme stops at the lane pins, which are no flip-flops. Inside each lane the pins reach only its own
# reset synchronizers, which the lane's sign-off checks under its reset entry.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports passed to the lanes' reset pins, which inside each lane reach only the lane's own reset synchronizers, checked by the lane's sign-off"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "every lane chain starts at a scan_in port, which carries nothing outside shift, and inside each lane scan_en = 0 selects the functional input of every scan flop"

# power at the workload, SRAMs aside, at least 20% below release 1.1
# Release 1.1 drew 141.81 mW with its lanes. Aside are the four deskew SRAMs (17.20 mW) and the lanes' sixteen
# (4 x 12.18 mW), which leaves 75.89 mW, so the bound aside is 60.71 mW. With all SRAMs at their release 1.1 figures that
# is 126.63 mW in all.
[[goal]]
figure = "power_mw"
max = 126.63
