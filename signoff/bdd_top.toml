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


# POWER RECOVERY GOALS
# Release 1.3 gave 198.2 mW (run power-1.3). The SRAM gates opened by set
# roles were expected to save 19 mW, the channels' synthesis gates 8.7 mW
# and the top's own 0.2 mW. The target is 10% below release 1.3, and the
# die must not grow past release 1.3's 136,105 um2.
[[goal]]
figure = "power_mw"
max = 178.0

[[goal]]
figure = "die_area_um2"
max = 136105

# SRAM CLOCK GATES
# The gates change no port, so the testbench alone cannot see a gate held
# open. This bench wraps it with a check of every macro's clock against the
# set roles of the plan ("Clock gates for power").
[[extra_bench]]
top = "sram_clock_tb"
files = ["tb/bdd_tb.v", "tests/sram_clocks/sram_clock_tb.v"]
plusargs = ["+test=basic", "+test=template_regs", "+test=resets_alone", "+test=workload"]
