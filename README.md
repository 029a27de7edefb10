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

![Top layout with the channel row, the crossbar band and the SRAM row (run top-16)](runs/pictures/top_run16_final.png)

The design is **not signed off**. The channel signs off (SIGNOFF PASS, run
channel-14). The top reads SIGNOFF OPEN (27 checks pass; open: mutants,
electrical). The top (run top-16, on channel-14's views) meets setup and
hold at sign-off (+3.2 ps at SS, +2.4 ps at FF), its clock trees, its IR
drop and its routing checks, but three placement buffers stay over the slew
limit, 25 of 30 mutants are caught against a bar of 26, and flat timing of
the whole block misses setup at SS by 23.4 ps on the bank read and 18.8 ps
on the requests. The ECO stage, which was to repair these, cannot route on
the top (DRT-1231 on a pin that no repair touches), so the top is finished
from its routed database. The RTL was frozen at commit d374837; the two
changes since are listed in the plan ("RTL freeze"). Release 1.0 has not
been made: a release build from a clean clone stopped at the top's
floorplan on a constraint that the flow's `write_sdc` could not write
back, which is fixed (`runs/closure.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles` |
| Channel sign-off, both modes | SIGNOFF PASS | PASS, 27 checks; setup +55.4 ps, hold +4.9 ps | channel-14, `signoff run --record` |
| Channel outline (goal) | at most 11,964 um2 | 11,963 um2 (99.792 x 119.88 um) | channel-14 |
| Top setup and hold (channels by their views) | slack at least 0 | setup +3.2 ps at SS, hold +2.4 ps at FF | top-16, sign-off |
| Flat timing, top with four channels, SS and FF, both modes | slack at least 0 | setup -23.4 ps at SS (bank read; requests -18.8 ps), hold +7.1 ps at SS and +2.4 ps at FF; shift mode passes | top-16 with channel-14, `make flat-timing` |
| `core_clk` insertion over the block | at most 595 ps | 550.5 ps at SS, 375.3 ps at FF | top-16 with channel-14, `make clock-report` |
| `core_clk` skew over the block; inside a channel | 100 ps; 80 ps | 93.8 / 74.2 ps; 40.9 / 46.0 ps (SS / FF) | top-16, channel-14, `make clock-report` |
| `rx_clk` insertion | at most 350 ps | 313.0 ps at SS from the top's pins | top-16 with channel-14, `make clock-report` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lane edges -74.2 ps at SS, -50.5 ps at FF | top-16 with channel-14, `make lane-skew`, `doc/lane_skew.rst` |
| Clock slew at register pins | at most 60 ps at TT | passes (sign-off clocks) | top-16, sign-off |
| Slew at SS | at most 320 ps | 3 pins over, worst 344 ps | top-16, sign-off |
| Static IR drop | at most 2% | passes at both levels (sign-off ir) | top-16, channel-14, sign-off |
| SLVT share at each level | at most 28% | channel 0.3%, top 5.8% of cells (final layouts) | channel-14, top-16 |
| Top global route overflow (R9) | none | 0 on every layer | top-16 |
| DRC, LVS, routing | clean | clean at both levels | channel-14, top-16, sign-off |
| Reset X-check, scan shift | every output known; every chain shifts | 32 of 32; all 15 chains of the block and the channel's 3 shift | top-16 with channel-14 |
| Gate-level simulation | every run, every start | passes at both levels | channel-14, top-16, sign-off |
| Coverage on RTL | 90% lines and branches | passes (sign-off coverage) | top-16 sign-off |
| Channel utilization at RTL freeze | 58% | 56.2% placed | channel-14, `make utilization` |
| Mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open), control passes; channel passes | top-16, channel-14 |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In
short:

- Flat timing misses by 23.4 ps (bank read, bank 3 to channel 0) and
  18.8 ps (requests, channel 0 to bank 0) at SS. The channel views read
  the worst 40 setup paths across the boundary up to 32 ps better than flat
  timing (`make view-compare`), since `write_timing_model` carries no
  derate into their check arcs, so the top's repairs stop short.
- The ECO stage stops on the top in its detailed route with DRT-1231 (no
  access point for an untouched flop's scan pin). It stopped so with 46
  repaired cells, with the nets of the cells beside them routed again, with
  the repaired cells padded, and with a repair of slew and one hold
  endpoint alone. Three placement buffers therefore stay over the slew
  limit (worst 344 ps against 320).
- 25 of 30 mutants are caught at the top; the five survivors show only at
  inputs or clock rates outside the specification (plan, "Mutants that stay
  open").
- Release 1.0 is not made.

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
make views        # hand-off views under build/handoff/ and their own check
make flat-timing-cts  # the top after its tree against the routed channel, flat
make view-compare # channel views against flat timing, path by path
make cases        # regenerate tests/cases from the model
make unit-tests   # unit harnesses under tests/
```

Build products go to `build/`, which may be a link to a cache folder. Each
flow stage is redone when the content of its inputs changes. A full build
takes about two hours on eight threads.
