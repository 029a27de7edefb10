kind = "block"
kit = "asap7"
cells = 34000                       # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                   # of the 3% per rail, the channel holds the other 1%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0      # each SRAM counts at least 4 mW

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.45, 0.8]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_frame*"
modes = ["func"]
input_ns = [0.45, 0.8]
both_edges = true
against = "pin"

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_pattern_cycles"
max = 46000
