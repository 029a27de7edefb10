include = ["signoff/bdd_top.limits.toml", "signoff/bdd_top.shared.toml"]
design = "$src/designs/bdd_top.json"
patience = 4

# The patched sources, written by eco/apply.sh.
[vars]
src = "build/eco1/src"

[files]
synth = "build/eco1/results/1_synth.v"
odb = "build/eco1/results/6_final.odb"
gds = "build/eco1/results/6_final.gds"

[[allow]]
what = "constant_output"
names = ["pk_data[32]", "pk_data[33]", "pk_data[34]"]
reason = "Bits 34 to 32 of a peak record are reserved and always 0 (interface specification, record format)."

# ECO
# The patch starts from release 1.2's final top and keeps its ports, pins,
# outline, clock tree and every cell's place. The except list names what the
# patch itself changes (runs/eco-1.rst).
[frozen]
start = "build/bdd_top/results/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_peak_out._2074__11",
  "u_peak_out.entry[0][35]$_DFFE_PP_",
  "u_peak_out.entry[1][35]$_DFFE_PP_",
  "u_peak_out.entry[2][35]$_DFFE_PP_",
  "u_peak_out.entry[3][35]$_DFFE_PP_",
  "u_sorter.more_q$_SDFFE_PP0P_",
]
reason = "Bit 35 of the peak record was tied low by u_peak_out._2074__11, which the patch removes when the new output buffer drives pk_data[35]. The five new flops (MORE in the sorter and bit 35 of each output queue entry) are new sinks on the existing core_clk leaves of their nearest registers."

# ECO TARGETS
# From the patch's size (runs/eco-1.rst): 22 gates and flops of the new
# synthesis and one output buffer, with room for a hold buffer on each new
# register; the tie cell that the output buffer replaces is the one cell
# removed. No start cell moves or changes size. The patch leaves 49 nets to
# route, and the detailed router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 98
