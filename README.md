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

![Top routed, with the four channels as macros (run top-13)](runs/pictures/top_run13_route.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a full sign-off run. The channel passes every check but the gate-level
simulation; the top misses setup and hold after its clock tree (see below).
The RTL is frozen at commit d374837.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles`, RTL d374837 |
| Channel setup and hold, SS and FF, both modes, extracted, 5% OCV | slack at least 0 | setup +26.3 ps, hold +7.7 ps | channel-11, sign-off |
| Top setup and hold (channels by their views) | slack at least 0 | setup -103 ps at SS (528 endpoints) | top-13, sign-off |
| Flat timing, top with four channels | slack at least 0 | setup -577.6 ps, hold -525.2 ps at SS (func); bank read -140.5 ps, requests -70.3 ps | top-13 with channel-11, `make flat-timing` |
| Flat placed timing of the bank paths (R8) | -47 ps at placement | bank read -29.7 ps, requests -0.7 ps | top-11 with channel-9, `make flat-timing-placed` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lanes from the top's pins -88.3 ps at SS, -58.7 ps at FF | top-13 with channel-11, `make lane-skew` |
| `rx_clk` insertion | at most 350 ps | 308.5 ps at SS from the top's pins | top-13 with channel-11, `make clock-report` |
| `core_clk` insertion; skew in a channel | 595 ps; 80 ps | 281.3 ps; 40.7 ps at SS, 44.2 ps at FF | channel-11, `make clock-report` |
| `core_clk` insertion and skew over the block | 595 ps, 100 ps | 674.9 ps, 120.8 ps at SS; 441.1 ps, 101.9 ps at FF | top-13 with channel-11, `make clock-report` |
| Channel utilization at RTL freeze | 58% | 56.1% placed (6,448 um2 in 11,494 um2) | channel-9 |
| Plain channels between partitions | at most 12 um | 10.37 um | top-11, `check_floorplan` |
| Top global route overflow in the crossbar band (R9) | none | 0 on every layer; band cut 1,182 nets, 1,400 allowed | top-13, top-11 |
| SLVT share at each level | at most 28% | channel 0.3%, top 10.4% of cells | channel-11, top-13 |
| DRC, LVS, antennas, routing | clean | channel clean at sign-off; top routed with no violation, LVS clean, sign-off DRC in runs/first-full-pass.rst | channel-11, top-13 |
| Coverage on RTL | 90% lines and branches | 99.6% lines, 99.1% branches | CI |
| Mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open), control 17 of 20; channel passes | CI, channel-11 |

## Open items

Every open item stands in `signoff/pending` with its figure and cause:

- Top timing after the clock tree: the stock tree puts the SRAMs on the
  channels' macro tree and clocks them about 130 ps behind the channels'
  flops, so the bank read fails at the top and in flat timing. Trials with
  the channels' insertion left out and with the SRAMs hung on register
  leaves were worse; a tree built to the plan (SRAMs on the register tree,
  channel pins early by their insertion) is the next step.
- Gate-level simulation: the top's bank-conflict and lockstep assertions
  fire at the first edges of the all-ones and one random power-up state,
  before any reset edge, since they are qualified by a synchronized reset
  that itself starts at a random value.
- The mutant check catches 25 of 30 mutants over all modules (bar 26); the
  five survivors change no port under any input that the specification
  allows (reasons in `signoff/pending`).

The run records are in `runs/` (`runs/runs.rst` is the table, and
`runs/signoff.csv` holds the sign-off command's recorded figures).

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
make layouts      # both levels to GDS (the channel first, the top on its routed views)
make signoff      # layouts, the sign-off command on both levels and our own scripts
make views        # hand-off views under build/handoff/
make cases        # regenerate tests/cases from the model
make unit-tests   # unit harnesses under tests/
```

Build products go to `build/`, which may be a link to a cache folder. Each
flow stage is redone when the content of its inputs changes. A full build
takes about two hours on eight threads.
