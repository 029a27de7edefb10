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
