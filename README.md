# Gueret-BDD

Gueret-BDD is the Bragg disk detector of a 4D-STEM detector-side processor.
Four source-synchronous sensor links, one per quadrant of a 128x128 counting
sensor, enter four identical channel partitions (`bdd_channel`). Each channel
bins 2x2, crosses into the 1.06 GHz core clock and runs its share of a banked
64x64 FFT, a hybrid correlation against the probe template, the inverse FFT
and 3x3 non-maximum suppression. The top (`bdd_top`) holds the crossbar to 16
SRAM banks, the frame sequencer, a sorter of the 16 strongest peaks, the
refinement of each peak to a quarter pixel, the APB registers and the 64-bit
peak record port. The block is built in ASAP7 with OpenROAD-flow-scripts and
our own Tcl hooks.

![Top layout with the SRAM row, the crossbar band and the channel row, routing shown (run release-1.3)](runs/pictures/top_release-1.3_final.png)

The block is **not signed off**. Release 1.3 is commit d4c8f02: `make
signoff THREADS=8` from a clean clone into an empty build folder (run
release-1.3, `runs/release-1.3.rst`) built release 1.2's layouts of both
levels from RTL, then the functional ECO on the top, and printed **SIGNOFF
PASS** for `bdd_channel` and **SIGNOFF OPEN** for the ECO's top
(`signoff/bdd_top_eco1.toml`), with `13 passed, 0 failed` over its steps.
The top's two open items are listed: mutants (25 of 30 caught against a bar
of 26; the five survivors differ only at inputs, rates or test settings
that the specification does not allow) and one of the ECO's own goals, 109
rerouted nets against 98. Every other check of the top passes, `frozen`,
`equiv`, the lock and gate-level simulation of the ECO's netlist among
them, and so do our own checks of flat timing, the clock trees, the lanes,
scan, the reset X-check, utilization and SLVT, the link FIFO at the lowest
core rate, the channel widths and routing layers, and the hand-off views.
Only the comparison of the channel views with flat timing still fails.

Release 1.3 adds one functional change, made as an ECO on release 1.2's
routed top: MORE, bit 35 of the last peak record of a pattern that had
more than 16 candidates (interface, "Peak records"). The released RTL,
model, testbench and flow stay as they are, and `make layouts` still builds
release 1.2, whose netlists and parasitics the release run repeated. The
RTL, model and testbench changes are patches under `eco/`, applied to a
copy, and `make eco1` builds the ECO from release 1.2's final top with the
channels untouched (run eco-1, `runs/eco-1.rst`, which the release run
repeated file for file): 23 cells added, the tie cell of bit 35 removed,
no start cell moved or resized. `make signoff` builds release 1.2's
layouts, then the ECO, and signs off what ships: the channel and the ECO's
top. `make views` writes the hand-off from the ECO's layout. A trial that
held the other nets fixed while the ECO's nets routed (run eco-2,
`runs/eco-2.rst`) rerouted 54 nets but left routing faults against the
held wires, and was not adopted.

Release 1.2 specifies `core_clk` from 450 MHz to 1.06 GHz (interface,
"Core clock range"). The plan derives the lowest rate from the link FIFO,
with one of its eight entries left free. The frame-group windows are
counted in core cycles, so below 957 MHz a link's frames must start at
least 9,800 core cycles apart. The testbench's `slow_core`
run sends frames back to back at 450 MHz on all four links. It fills each
link FIFO to three entries, while the open FIFO mutant needs five, which
appear only below the specified range, so that mutant still survives. The
RTL, constraints and flow are those of release 1.1 (commit d1c2a6e). The
RTL was frozen at commit d374837, and the two changes since are listed in
the plan ("RTL freeze"); the ECO's patches come on top of that RTL.

## Targets

Figures are from run release-1.3 (commit d4c8f02, both levels built from
RTL in an empty build folder, the top after the ECO), unless a row names
another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles` |
| Channel sign-off, both modes | SIGNOFF PASS | PASS, 28 checks; setup +55.4 ps, hold +4.9 ps | sign-off |
| Top sign-off, both modes (the ECO's top, which ships) | SIGNOFF PASS | OPEN, 29 checks pass; open: mutants, goals (nets rerouted); setup +32.8 ps at SS, hold +3.6 ps at FF | sign-off, `signoff/bdd_top_eco1.toml` |
| ECO size (goals) | at most 28 cells added and 1 removed, none moved or resized, at most 98 nets rerouted | 23 added, 1 removed, 0 moved, 0 resized; 109 nets rerouted (open) | sign-off frozen and goals |
| The ECO's new paths, func mode (eco-1) | slack at least 0 | `pk_data[35]` setup +71.9 ps at SS; the new registers' D inputs at least +483.6 ps setup at SS and +17.9 ps hold at FF, their scan inputs +10.8 ps hold at FF | `make eco1-paths` |
| Channel outline (goal) | at most 11,964 um2 | 11,963 um2 (99.792 x 119.88 um) | sign-off |
| Flat timing, top with four channels, SS and FF, both modes | slack at least 0 | setup +10.6 ps at SS (bank read +14.0 ps, requests +10.6 ps), hold +7.2 ps at SS and +2.8 ps at FF; shift mode passes | `make flat-timing` |
| `core_clk` insertion over the block | at most 595 ps | 551.4 ps at SS, 373.9 ps at FF | `make clock-report` |
| `core_clk` skew over the block; inside a channel | 100 ps; 80 ps | 94.0 / 72.2 ps; 40.9 / 46.0 ps (SS / FF) | `make clock-report` |
| `rx_clk` insertion | at most 350 ps | 313.0 ps at SS from the top's pins | `make clock-report` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lane edges -74.2 ps at SS, -50.5 ps at FF | `make lane-skew`, `doc/lane_skew.rst` |
| Clock slew at register pins | at most 60 ps at TT | passes (sign-off clocks) | sign-off |
| Slew, capacitance, fanout at SS | at most 320 ps, Liberty limits | no pin over a limit (sign-off electrical) | sign-off |
| Static IR drop | at most 2% | top 1.47%, channel 0.39% (sign-off ir) | sign-off |
| SLVT share at each level | at most 28% | channel 0.3%, top 6.6% of cells (final layouts) | `make utilization` |
| Top global route overflow (R9) | none | 0 on every layer (release 1.2's top, which the ECO starts from) | flow log |
| DRC, LVS, routing | clean | clean at both levels | sign-off |
| Routing layers | at most M6 in the channel, M7 at the top | channel M6 for every wire, top M7 for signal and clock wires and M9 for its supply straps | `make layout-facts` |
| Reset X-check, scan shift | every output known; every chain shifts | 32 of 32; all 15 chains of the block and the channel's 3 shift | `make reset-xcheck`, `make scan-flush` |
| Gate-level simulation | every run, every start | passes at both levels, on the ECO's synthesis and final netlist at the top | sign-off |
| Coverage on RTL | 90% lines and branches | 96.7% lines, 94.1% branches (patched RTL) | sign-off coverage |
| Channel utilization at RTL freeze | 58% | 58% by the outline's derivation (plan, "RTL freeze"), 56.2% placed | `make utilization` |
| Plain channels between partitions | at most 12 um | widest 10.368 um between channels and between banks, narrowest 0.912 um between the back-to-back SRAMs of a bank | `make layout-facts` |
| Link FIFO at the lowest `core_clk` rate, 450 MHz | at most 7 of 8 entries, no point lost | 3 entries in every FIFO, no point lost | `make link-fifo` |
| Mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open), control 16 of 20 on the patched RTL; channel passes | sign-off |
| Hand-off views against the routed top | within 5 ps | input arcs within 0.01 ps; output arcs within 1.48 ps (release-1.0: 12.95 ps); no absolute path in a netlist or SPEF name; 28 of 28 checks | `make views` |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In
short:

- Mutants: 25 of 30 are caught at the top against a bar of 26, on the
  patched RTL as on release 1.2's. The five survivors show only at inputs,
  clock rates or test settings outside the specification (plan, "Mutants
  that stay open"); four attempts at a test are listed. The newest, the
  `slow_core` run at 450 MHz, fills the link FIFOs to three entries, and
  the FIFO mutant needs five. No mutant falls in the ECO's logic.
- The ECO's routed nets exceed their goal: 109 against 98, set before run
  eco-1 at twice the patch's 49 nets, because the detailed router moved 60
  neighbours. Run eco-2 held the other nets fixed and rerouted 54, but the
  router then missed corner spacing and shorts against the held wires (20
  faults at sign-off), and freeing the held nets in them grew the count by
  about 20 a round; it was not adopted.
- The channel views read the paths across a channel's edge 19 to 52 ps
  better than flat timing at SS (`make view-compare` fails), because
  `write_timing_model` characterizes each arc at an ideal input slew while
  the top brings 92 to 137 ps of slew to the channel clock pins and more
  to some read-data pins (release-1.1 layouts). Three runs that changed the slews themselves
  (top-18, top-20, top-21) each broke another target and were not taken
  (`runs/closure.rst`). The flat repair now closes these paths in flat
  timing, but the views are unchanged, so the comparison still fails.

The run records are in `runs/` (`runs/runs.rst` is the table,
`runs/release-1.3.rst` the release run, `runs/eco-1.rst` the ECO,
`runs/eco-2.rst` the route trial, and `runs/signoff.csv` holds the sign-off
command's recorded figures).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: arithmetic, schedule, floorplan, clocking, RTL freeze), `interface.rst` (ports, registers, records, resets), `design_review.rst`, `integration.rst` |
| `model/` | bit-exact reference model, ROM and test-case generators |
| `rtl/` | RTL by level: `common/` wrappers, `channel/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test cases written by the model (`cases/`) and unit harnesses |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configuration and our floorplan, pin, power-grid, scan, clock and view hooks |
| `scripts/` | own checks: floorplan and scan targets, reset X-check, scan shift simulation, clock trees, lane skew, flat timing, utilization and SLVT |
| `eco/` | the functional ECO of release 1.3: patches to the released RTL, model and testbench, the cone comparison, and the patch, route and picture scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of this machine image: `signoff` (the sign-off
command, which is the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys,
OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with NumPy.
`.ci/run` installs the Debian packages that are missing.

## Building and testing

```
make ci           # the test command: model test, cases, sign-off lock/design/bench/coverage/mutants,
                  # channel through global placement with its checks, top synthesis,
                  # early sign-off of both levels; ends with "N passed, N failed"
make layouts      # release 1.2's layouts: both levels to GDS (the channel first, the top on its routed views)
make eco1         # the functional ECO on release 1.2's final top: patched sources, synthesis, patch, route, repair, GDS
make signoff      # layouts, the ECO, the sign-off command on the channel and the ECO's top, and our own scripts
make own-checks   # our own scripts alone, on the layouts that ship (part of make signoff)
make views        # hand-off views of the channel and the ECO's top under build/handoff/ and their own check
make eco1-selftest  # the ECO's own steps stop on a bad patch or netlist
make flat-timing-cts  # the top after its tree against the routed channel, flat
make view-compare # channel views against flat timing, path by path
make link-fifo    # the slow_core run at 450 MHz with a probe in every link FIFO
make layout-facts # plain channel widths and routing layers of the final layouts
make flat-repair-selftest  # the flat repair's swap step stops on a bad swap list
make cases        # regenerate tests/cases from the model
make unit-tests   # unit harnesses under tests/
```

Build products go to `build/`, which may be a link to a cache folder. Each
flow stage is redone when the content of its inputs changes. `make signoff`
from an empty build folder took 3 h 54 min on eight threads (release-1.3,
with the steps that share no file side by side; release-1.2 took 5 h 41
min one after another, with other jobs on the machine). A detailed-route
session on the whole top takes 20 to 22 GB of memory, so two of them do
not fit side by side on a 47 GB machine.
