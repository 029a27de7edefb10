kind = "block"
kit = "asap7"
cells = 52000                       # twice the estimate of 26,000

[limits]
ir_drop_pct = 1.0                   # of the 3% per rail, the top holds the other 2%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 99.792 x 119.88 um, the core holding the scanned
# netlist's cell area at 58% utilization. The outline stays fixed from here.
[[goal]]
figure = "die_area_um2"
max = 11964
