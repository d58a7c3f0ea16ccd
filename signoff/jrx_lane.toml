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

# [frozen] is not applicable: release 1.5 is a full-layer revision, built from the RTL through every stage, and
# no layer is held from an earlier layout.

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches both chains, chain 1 through a lock-up latch, so the scan ports are tied low in the RTL and in the synthesized netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch of chain 1 where it steps from the rx_clk flops to the core_clk flops, clocked by rx_clk and open while rx_clk is low, so the core_clk flop after it meets hold in shift whatever the skew between the two trees; only the scan input of that flop reads it, which scan_en = 0 deselects outside shift"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.write_gray", "u_elastic_fifo.read_gray", "u_elastic_fifo.slip_toggle"]
reason = "Gray-coded FIFO pointers, which change one bit per write or read, and the slip toggle, which changes once per dropped word, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own reset synchronizers on rx_clk and core_clk, which assert at once and release on their clock"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo.memory"]
to = ["u_gearbox.buffer"]
reason = "FIFO words written on rx_clk are read on core_clk only at addresses behind the synchronized write pointer, so a word is stable before the gearbox takes it"

# power at the workload, SRAMs aside, at least 20% below release 1.1
# Release 1.1 drew 30.05 mW, of which 12.18 mW were its four SRAMs, so 17.87 mW aside and 14.30 mW as the bound. With
# the SRAMs at their release 1.1 figure that is 26.48 mW in all; logic_power_mw records the figure aside.
[[goal]]
figure = "power_mw"
max = 26.48

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.30

# The specification assumes 3 mW for each SRAM. At the workload the symbol-buffer SRAMs, each port clocked one cycle
# in four, draw about 1.6 mW in their typical-only view, and this brings each to 3 mW.
[power]
macro_mw.fakeregfile_128x64 = 1.4
