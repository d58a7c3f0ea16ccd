# Gazelle-JRX lane partition at the fast speed grade (core_clk 1.25 GHz): the specification's limits
# The same layout is signed off at the standard grade by jrx_lane.limits.toml.
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000 cells of one lane

[limits]
ir_drop_pct = 0.75                 # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz, the fast speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.580                  # 632.8 MHz recovered PHY clock
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on every clock pin
uncertainty_ns = [0.010, 0.050]

[[goal]]
figure = "bench_decode_cycles"     # FIGURE decode_cycles: core cycles between codewords at the decoder's full rate
max = 137

[[goal]]
figure = "macro_area_um2"          # four two-port 128x64 SRAMs
min = 1123.5

[[goal]]
figure = "die_area_um2"            # outline at 53% utilization, 2:1, with its 1.08 um core margin: release 1.2's routed cells, taps and SRAMs (6,149 um2) with about 3% for spare cells and repair (6,330 um2) give a 154.6 x 77.3 um core and a 156.7 x 79.4 um die
max = 12450
