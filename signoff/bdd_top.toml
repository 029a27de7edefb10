include = "signoff/bdd_top.limits.toml"
design = "designs/bdd_top.json"
patience = 4

[files]
synth = "build/bdd_top/results/1_synth.v"
odb = "build/bdd_top/results/6_final.odb"
gds = "build/bdd_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bdd_channel"
lef = "build/bdd_channel/views/bdd_channel.lef"
gds = "build/bdd_channel/views/bdd_channel.gds"
lib = { slow = "build/bdd_channel/views/bdd_channel_slow.lib", fast = "build/bdd_channel/views/bdd_channel_fast.lib", typical = "build/bdd_channel/views/bdd_channel_typ.lib" }

# Shift mode keeps the functional port budgets (the locked ones are for
# func). The lock reserves "against", so these count from the mean arrival.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.45, 0.8]
both_edges = true

[[timing.port]]
name = "rx_frame*"
modes = ["shift"]
input_ns = [0.45, 0.8]
both_edges = true

[[timing.port]]
name = "pk_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: idle in func, timed against their chain's clock.
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched by the flow after synthesis; the RTL only carries the ports."

# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "bdd_cmul"
text = ["over_4 ? sign_4"]
reason = "Operands stay within 8192 (block exponent) and 32768 (16-bit twiddle, template or kernel) at shift 14, and the hybrid gain keeps its product near 4096, so a rounded product never leaves 17 bits and over_4 never rises."

[[coverage.exclude]]
module = "bdd_sequencer"
text = ["default: begin"]
reason = "The state register only takes the five named codes and resets to STATE_IDLE."

[[coverage.exclude]]
module = "bdd_sorter"
text = ["end else if (insert_valid) begin"]
reason = "The array clock opens only for reset, clear or insert_valid, so the arm that does nothing needs the scan enable, which functional inputs hold at 0."

[[coverage.exclude]]
module = "bdd_rx_bin"
text = ["end_pending_q ? end_good_q", "point_valid_q & ~(send_point & ~fifo_full)", "if (~end_pending_q)"]
reason = "These arms act only while the link FIFO is full. The link pushes at most one binned point per two rx_clk cycles and the core side pops it within a few core_clk cycles, since capture words get a stall slot within eight cycles, so at the specified clock rates no more than two of its eight entries are used."
