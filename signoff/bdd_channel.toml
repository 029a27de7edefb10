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
