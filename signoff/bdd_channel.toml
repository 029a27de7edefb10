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
