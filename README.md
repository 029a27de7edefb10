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

The block is **not signed off**. The last release is 1.3, commit d4c8f02:
`make signoff THREADS=8` from a clean clone into an empty build folder (run
release-1.3, `runs/release-1.3.rst`) printed **SIGNOFF PASS** for
`bdd_channel` and **SIGNOFF OPEN** for the top, with `13 passed, 0 failed`
over its steps. The top's open items were its mutants (25 of 30 caught
against a bar of 26) and one goal of its functional ECO (109 rerouted nets
against 98). Release 1.3's top was release 1.2's routed top with the MORE
flag of the peak record (interface, "Peak records") added as an ECO (run
eco-1); its tag and commit still build it.

Main now builds release 2.0 from RTL. Release 1.3's ECO is part of the
sources: MORE is RTL, the model, testbench and cases are those that the
ECO's patches made, and `make signoff` signs off the top that `make
layouts` builds. On top of that comes the first power recovery (run
power-1.3, `runs/power-1.3.rst`), against a target of at most 178 mW at the
sustained workload, 10% below release 1.3's 198.2 mW:

- Every SRAM macro has a clock gate of its own, opened only while its set
  has a role in the schedule (plan, "Clock gates for power"). The macros'
  clock pins were 45.6 mW of release 1.3's figure. A gate opened by each
  access would save more, but its enable setup missed by 124 to 162 ps at
  SS (trial sram-gate-1).
- Synthesis puts clock gates in place of load-enable muxes in four channel
  units and three top units (`flow/synth.tcl`).
- Both levels carry spare cells, about 1% of their cells (plan, "Spare
  cells").
- The channel's outline is derived again at 58%: 99.792 x 112.86 um,
  against 99.792 x 119.88 um, and the top's outline follows.

Release 2.0 has not been run yet, so the table below gives release 1.3's
figures. What release 2.0's build has measured so far is under "Release
2.0 so far". The release run, its record and the hand-off views are still
to come. The channel views against flat timing still fail on top-24 (40
of 40 setup pairs over 10 ps at SS); the slew bounds at the channel's pins
that the new floorplan was to bring were not tried yet.

## Targets

Figures are from run release-1.3 (commit d4c8f02, both levels built from
RTL in an empty build folder, the top after the ECO), unless a row names
another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles` |
| Block power at the sustained workload (TT, `func`) | at most 178 mW (release 2.0) | 198.2 mW: four channels 77.5 mW (19.38 mW each), SRAMs 109.7 mW (45.7 mW Liberty, 64.0 mW of the sign-off's 4 mW a macro), the top's own cells 11.0 mW (run power-1.3) | sign-off `power_mw` |
| Placed cells (estimates: 26,000 a channel, 17,000 of the top's own, about 121,000 in all) | estimates | channel 50,084, top's own 25,004, block 225,340; two butterflies a channel, load-enable muxes (ASAP7 has no enable flop), scan and hold buffers make the difference (plan, "Size at the first synthesis") | sign-off `placed_cells` |
| Channel sign-off, both modes | SIGNOFF PASS | PASS, 28 checks; setup +55.4 ps, hold +4.9 ps | sign-off |
| Top sign-off, both modes (release 1.3: the ECO's top) | SIGNOFF PASS | OPEN, 29 checks pass; open: mutants, goals (nets rerouted); setup +32.8 ps at SS, hold +3.6 ps at FF | sign-off, `signoff/bdd_top_eco1.toml` |
| ECO size (goals, release 1.3 only) | at most 28 cells added and 1 removed, none moved or resized, at most 98 nets rerouted | 23 added, 1 removed, 0 moved, 0 resized; 109 nets rerouted (open) | sign-off frozen and goals |
| The ECO's new paths, func mode (eco-1, release 1.3 only) | slack at least 0 | `pk_data[35]` setup +71.9 ps at SS; the new registers' D inputs at least +483.6 ps setup at SS and +17.9 ps hold at FF, their scan inputs +10.8 ps hold at FF | `make eco1-paths` |
| Channel outline (goal) | at most 11,964 um2 | 11,963 um2 (99.792 x 119.88 um) | sign-off |
| Flat timing, top with four channels, SS and FF, both modes | slack at least 0 | setup +10.6 ps at SS (bank read +14.0 ps, requests +10.6 ps), hold +7.2 ps at SS and +2.8 ps at FF; shift mode passes | `make flat-timing` |
| `core_clk` insertion over the block | at most 595 ps | 551.4 ps at SS, 373.9 ps at FF | `make clock-report` |
| `core_clk` skew over the block; inside a channel | 100 ps; 80 ps | 94.0 / 72.2 ps; 40.9 / 46.0 ps (SS / FF) | `make clock-report` |
| `rx_clk` insertion | at most 350 ps | 313.0 ps at SS from the top's pins | `make clock-report` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lane edges -74.2 ps at SS, -50.5 ps at FF | `make lane-skew`, `doc/lane_skew.rst` |
| Clock slew at register pins | at most 60 ps at TT | passes (sign-off clocks) | sign-off |
| Slew, capacitance, fanout at SS | at most 320 ps, Liberty limits | no pin over a limit (sign-off electrical) | sign-off |
| Static IR drop, 4 mW counted for each SRAM | at most 3% per rail, shared 2% the top and 1% a channel | top 1.47%, channel 0.39% (sign-off ir) | sign-off |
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

## Release 2.0 so far

The first layouts of release 2.0's RTL (runs channel-15 and top-24,
`runs/layouts-2.0.rst`), built in the working build, not yet by a release
run:

| Target | Limit | Release 2.0 so far (channel-15, top-24) | Release 1.3 |
|---|---|---|---|
| Block power at the sustained workload (TT, `func`) | at most 178 mW | 161.1 mW: channels 60.1 mW (15.03 mW each), SRAMs 91.3 mW (27.3 mW Liberty, 64.0 mW floor), the top's own 9.6 mW | 198.2 mW |
| Channel synthesized cells; cell area | below 48,062; below 7,002.6 um2 | 44,148; 6,819.0 um2 | 48,062; 7,002.6 um2 |
| Channel outline at 58% | derived at the freeze | 99.792 x 112.86 um | 99.792 x 119.88 um |
| Top die area | against 136,105 um2 | 131,346 um2 (440.64 x 298.08 um) | 136,105 um2 |
| Placed cells: a channel, the top's own, the block | estimates 26,000, 17,000, about 121,000 | 48,328; 25,996; 219,308 (spare cells included); two butterflies a channel, scan and hold buffers make the difference (plan, "Size at the first synthesis") | 50,084; 25,004; 225,340 |
| Channel sign-off | SIGNOFF PASS | FAIL: slew (17 pins at FF, worst 0.343 ns) and record; 26 checks pass | PASS |
| Top sign-off | SIGNOFF PASS | FAIL: clock slew at TT (2 pins at 60.9 ps), slew (1 pin at 0.3226 ns), levels (the channel's FAIL), record; mutants open; 25 checks pass, setup +26.5 ps at SS, hold +5.0 ps | OPEN (mutants, ECO goal) |
| Flat timing, SS and FF | slack at least 0 | setup +5.9 ps, hold +1.8 ps | +10.6 ps, +2.8 ps |
| `core_clk` insertion; skew over the block; inside a channel | 595; 100; 80 ps | 592.3 ps; 109.5 ps at SS (fails), 89.9 ps at FF; 63.7 / 61.0 ps | 551.4; 94.0; 40.9 / 46.0 ps |
| `rx_clk` insertion; lanes | 350 ps; within 100 ps | 312.4 ps; 9 of 9 lane checks | 313.0 ps; 9 of 9 |
| Static IR drop | 2% the top, 1% a channel | top 1.27% (VDD), channel 0.24% | 1.47%, 0.39% |
| Reset X-check; scan shift | every output known; every chain | 27 of 32 (scan outputs of four chains unknown; stitcher fixed, not yet rerun); 32 of 32 | 32 of 32; 32 of 32 |
| Mutants | 26 of 30 | 25 of 30 (RTL run, with the SRAM clock bench) | 25 of 30 |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In
short:

- Mutants: 25 of 30 are caught at the top against a bar of 26, on release
  2.0's RTL as on release 1.3's. The five survivors show only at inputs,
  clock rates or test settings outside the specification (plan, "Mutants
  that stay open"); four attempts at a test are listed. The newest, the
  `slow_core` run at 450 MHz, fills the link FIFOs to three entries, and
  the FIFO mutant needs five. The new draw also took an SRAM gate's enable
  stuck at 1, which changes no port; the SRAM clock bench
  (`tests/sram_clocks`, an extra bench of the top's sign-off) catches it.
- Release 1.3's ECO routed 109 nets against its goal of 98 (run eco-1, and
  run eco-2 for a trial that held the other nets). That goal belongs to
  the ECO's own configuration, which release 2.0 no longer has, since the
  ECO is part of the RTL.
- Release 2.0's first layouts (top-24 on channel-15) miss five targets,
  each with a row in `signoff/pending`: slew at one net of the channel's
  refinement (17 pins at FF), one slew pin and two clock-slew pins at the
  top, the block's `core_clk` skew (109.5 ps at SS against 100, as the
  channel's gated branches made its insertion later), and the reset
  X-check, where four scan chains ended on flops behind gates that stay
  closed in reset. The scan stitcher is fixed for the last; the others
  need the next layouts.
- The channel views read the paths across a channel's edge 19 to 52 ps
  better than flat timing at SS (`make view-compare` fails), because
  `write_timing_model` characterizes each arc at an ideal input slew while
  the top brings 92 to 137 ps of slew to the channel clock pins and more
  to some read-data pins (release-1.1 layouts). Three runs that changed the slews themselves
  (top-18, top-20, top-21) each broke another target and were not taken
  (`runs/closure.rst`). The flat repair now closes these paths in flat
  timing, but the views are unchanged, so the comparison still fails.

The run records are in `runs/` (`runs/runs.rst` is the table,
`runs/release-1.3.rst` the last release run, `runs/power-1.3.rst` the power
analysis, `runs/eco-1.rst` the ECO, `runs/eco-2.rst` the route trial, and
`runs/signoff.csv` holds the sign-off command's recorded figures of release
1.3).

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
| `eco/` | the ECO tools, kept for the next ECO (a metal-only change on the spare cells): applying patches to a copy of the sources, the cone comparison of two syntheses, and the patch, route, repair, path and picture steps (`eco/eco.mk`); release 1.3's patches are part of the sources since release 2.0, so `make eco1` stops until a patch is written |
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
make layouts      # both levels to GDS from RTL (the channel first, the top on its routed views)
make eco1         # a functional ECO from eco/*.patch on the final top (none is open; it stops without a patch)
make signoff      # layouts, the sign-off command on the channel and the top, and our own scripts
make own-checks   # our own scripts alone, on the layouts that ship (part of make signoff)
make views        # hand-off views of the channel and the top under build/handoff/ and their own check
make eco1-selftest  # the ECO's own steps stop on a bad patch or netlist (needs an ECO's synthesis)
make power-report # power by class, unit and clock tree from a sign-off power run (POWER_SIGNOFF, POWER_TOP)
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
