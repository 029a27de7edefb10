include = ["signoff/bdd_top.limits.toml", "signoff/bdd_top.shared.toml"]
design = "designs/bdd_top.json"
patience = 4

[files]
synth = "build/bdd_top/results/1_synth.v"
odb = "build/bdd_top/results/6_final.odb"
gds = "build/bdd_top/results/6_final.gds"


[[allow]]
what = "constant_output"
names = ["pk_data[32]", "pk_data[33]", "pk_data[34]"]
reason = "Bits 34 to 32 of a peak record are reserved and always 0 (interface specification, record format)."

