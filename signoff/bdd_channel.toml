include = "signoff/bdd_channel.limits.toml"
design = "designs/bdd_channel.json"
patience = 2

[files]
synth = "build/bdd_channel/results/1_synth.v"
odb = "build/bdd_channel/results/6_final.odb"
gds = "build/bdd_channel/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bdd_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdd_channel.shift.sdc"]

# Port budgets of the partition, derived from the top floorplan in the
# specification (Channel port budgets); both modes share them but scan.
[[timing.port]]
name = "rx_data*"
input_ns = [0.45, 0.8]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_frame"
input_ns = [0.45, 0.8]
both_edges = true
against = "pin"

[[timing.port]]
name = "mem_rd_data*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "mem_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "seq_channel*"
input_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The channel's bench is the top's testbench, which needs the SRAM model.
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched by the flow after synthesis; the RTL only carries the ports."

[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "Synthesis puts clock gates in place of load-enable muxes (flow/synth.tcl), and those gates open on test_mode as the RTL's own gates do, while the RTL's load enables hold their registers."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_fifo.rd_binary_q[3]", "u_link.u_fifo.rd_gray_q", "u_link.u_fifo.wr_binary_q[3]", "u_link.u_fifo.wr_gray_q"]
reason = "Gray-coded link FIFO pointers into two-flop synchronizers; synthesis shares each pointer's top bit between its binary and Gray registers, which are equal."

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_link.u_link_reset_core.stage1_q", "u_link.u_link_reset_rx.stage1_q"]
reason = "The asynchronous link reset reaches only its reset synchronizers in core_clk and rx_clk."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_link.u_core_reset_rx.stage1_q"]
reason = "The core reset, synchronous to core_clk, is synchronized once more into rx_clk."

[[crossing]]
scheme = "qualified"
from = ["u_link.u_fifo.entry_q"]
to = ["u_link.u_fifo.out_data_q"]
reason = "A FIFO entry is read into core_clk only after the synchronized write pointer has passed it."

# POWER RECOVERY GOALS
# Release 1.3's channel gave 48,062 synthesized cells, 7,002.6 um2 of
# placed cells and 19.38 mW. The synthesis clock gates of u_refine, u_nms,
# u_agu and u_ctrl were expected to save 2.2 mW a channel (run power-1.3).
[[goal]]
figure = "synth_cells"
max = 48061

[[goal]]
figure = "cell_area_um2"
max = 7002.6

[[goal]]
figure = "power_mw"
max = 17.2
