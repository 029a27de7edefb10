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

![Top layout with the channel row, the crossbar band and the SRAM row (run top-15)](runs/pictures/top_run15_final.png)

The design is **not signed off**. The channel signs off (SIGNOFF PASS, run
channel-13). The top (run top-15, on channel-13) is routed to GDS and meets
its clock-tree targets, but its sign-off fails on a 34.5 ps setup miss on
six bank reads, one 0.9 ps hold miss, slew on 14 pins and one clock pin, a
VSS drop of 4.3%. Its five `core_rst_n` bounds per mode matched no path at
sign-off; they now apply only in the flow and in flat timing, where the path
exists. The RTL
was frozen at commit d374837; the two changes since are listed in the plan
("RTL freeze"). Release 1.0 has not been made: it needs a `make signoff` from
a clean clone after the top signs off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles` |
| Channel sign-off, both modes | SIGNOFF PASS | PASS, 27 checks; setup +43.5 ps, hold +3.5 ps | channel-13, `signoff run --record` |
| Channel outline (goal) | at most 11,964 um2 | 11,963 um2 (99.792 x 119.88 um) | channel-13 |
| Top setup and hold (channels by their views) | slack at least 0 | setup -34.5 ps at SS (6 of 8,492 endpoints), hold -0.9 ps at FF (1 endpoint) | top-15, sign-off |
| Flat timing, top with four channels, SS and FF, both modes | slack at least 0 | setup -59.5 ps at SS (bank read; requests -10.5 ps), hold -0.9 ps at FF; shift mode passes | top-15 with channel-13, `make flat-timing` |
| `core_clk` insertion over the block | at most 595 ps | 549.9 ps at SS, 369.5 ps at FF | top-15 with channel-13, `make clock-report` |
| `core_clk` skew over the block; inside a channel | 100 ps; 80 ps | 86.0 / 72.9 ps; 41.6 / 45.0 ps (SS / FF) | top-15, channel-13, `make clock-report` |
| `rx_clk` insertion | at most 350 ps | 312.5 ps at SS from the top's pins | top-15 with channel-13, `make clock-report` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lane edges -71.9 ps at SS, -44.4 ps at FF | top-15 with channel-13, `make lane-skew`, `doc/lane_skew.rst` |
| Clock slew at register pins | at most 60 ps at TT | 70.1 ps on one of 2,752 top pins | top-15, sign-off |
| Static IR drop | at most 2% | top VSS 4.31% (open); channel passes | top-15, channel-13, sign-off |
| Channel utilization at RTL freeze | 58% | 56.2% placed | channel-13, `make utilization` |
| SLVT share at each level | at most 28% | channel 0.0%, top 10.7% of cells | channel-13, top-15 |
| Top global route overflow (R9) | none | 0 on every layer | top-15 |
| DRC, LVS, routing | clean | clean at both levels | channel-13, top-15, sign-off |
| Reset X-check, scan shift | every output known; every chain shifts | 32 of 32; 6 top and 3 channel chains pass | top-15 with channel-13 |
| Gate-level simulation | every run, every start | passes at both levels | channel-13, top-15, sign-off |
| Coverage on RTL | 90% lines and branches | passes (sign-off coverage) | top-15 sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 25 of 30 (open), control passes; channel passes | top-15, channel-13 |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In
short:

- Bank read: the channel's read-data port registers are clocked about 47 ps
  after its mean arrival at FF, so the specification's hold budget of 0
  costs about four hold buffers a bit (about 100 ps at SS). Clocking those
  registers at the mean is the next change to the channel.
- The ECO stage crashed OpenROAD twice in its setup repair on top-15
  (buffer removal, then rebuffering); a run limited to sizing and threshold
  voltage swaps had not finished when these figures were taken, so top-15
  was finished from its routed database.
- The top's VSS drop (4.31% beside channel 1's north edge) is not yet
  explained.
- The channel views read the worst setup paths across the boundary 21 to
  49 ps better than flat timing (`make view-compare` on top-15), and the
  hand-off check found the top model's output arcs early on top-13; the
  hand-off views were not written from top-15.
- 25 of 30 mutants are caught at the top; the five survivors show only at
  inputs or clock rates outside the specification (plan, "Mutants that stay
  open").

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
