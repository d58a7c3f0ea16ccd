# Gazelle-JRX top level at the fast speed grade (core_clk 1.25 GHz, cfg_clk 625 MHz): the specification's limits
# The same layout is signed off at the standard grade by gazelle_jrx.limits.toml.
kind = "block"
kit = "asap7"
cells = 20000                      # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz, the fast speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.580                  # 632.8 MHz recovered PHY clocks, one per lane
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.600                  # 625 MHz, synchronous 2:1 with core_clk at the fast grade
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on every clock pin
uncertainty_ns = [0.010, 0.050]

[[timing.port]]
name = ["phy_data*"]
modes = ["func"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["sysref"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_decode_cycles"     # FIGURE decode_cycles: core cycles between codewords at the decoder's full rate
max = 137

[[goal]]
figure = "die_area_um2"            # four lanes at their largest 53% outline (156.7 x 79.4 um) stacked with 8 um channels, a 14 um west column and a 35 um east strip, with release 1.2's edge margins: 209.9 x 344.2 um
max = 72400
