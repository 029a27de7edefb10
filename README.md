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

![Top after detailed placement (run top-8)](runs/pictures/top_run8_place.png)

The design is **not signed off**. It has been placed at both levels; clock
trees, routing and the full sign-off run are still to come, and placed
timing misses its target (see below).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | sign-off bench figure `bench_pattern_cycles` (workload run on RTL), commit d1f1f01 |
| Setup at SS, hold at SS and FF, 5% OCV, both modes | slack at least 0 | channel WNS -165 ps, TNS -7.67 ns, hold +4.9 ps; top WNS -308 ps, TNS -85.4 ns, hold -6.2 ps; both at detailed placement with ideal clocks, func mode | channel-8, top-8 |
| Lane arrival against its `rx_clk` at the capture flop | within 100 ps, SS and FF | not measured (no clock tree yet); capture flops within 2.1 um of their pins | channel-8 |
| `rx_clk` insertion | at most 350 ps | not measured | |
| `core_clk` insertion, skew in a channel, skew over the block | 595 ps, 80 ps, 100 ps | not measured | |
| Channel utilization at RTL freeze | 58% | 56.1% placed (RTL not frozen) | channel-8 |
| Plain channels between partitions | at most 12 um | 10.37 um | top-8 |
| SLVT share at each level | at most 28% | 0.0% of placed cells in the channel and at the top | channel-8, top-8 |
| Routing layers | channels to M6, top to M7 | set in the flow; not routed yet | |
| Static IR drop per rail, 4 mW per SRAM | at most 3% (1% channel, 2% top) | not measured | |
| Cells (estimate) | 26,000 a channel, 17,000 top | 48,015 a channel, 25,406 top | channel-8, top-8 |

## Open items

- Placed timing misses at both levels (channel -165 ps, top -308 ps, target
  at placement -47 ps): the worst paths are the read-data strobe into NMS's
  line-buffer enables, the kernel ROM into the multiplier operands, and the
  fanout of each bank's set select at the top.
- The crossbar band carries 32 nets more across its centre cut than its
  60% track budget allows.
- The mutant check catches 24 of 30 mutants over all modules (bar 26); the
  control bar is met.
- After reset the stitched scan outputs of the channels are unknown in
  functional mode, since every chain ends on a flop without a reset
  (`scripts/reset_xcheck`).
- Not built yet: clock trees, routing, GDS, the hand-off views and the full
  sign-off run (`make signoff`), the lane skew table, the insertion and skew
  scripts, flat timing over both levels and coverage.

Every open item is listed in `signoff/pending`. The run records are in
`runs/` (`runs/runs.rst` is the table).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification: arithmetic, schedule, floorplan, clocking), `interface.rst` (ports, registers, records, resets), `design_review.rst`, `integration.rst` |
| `model/` | bit-exact reference model, ROM and test-case generators |
| `rtl/` | RTL by level: `common/` wrappers, `channel/`, `top/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test cases written by the model (`cases/`) and unit harnesses |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configuration and our floorplan, pin, power-grid, scan and clock hooks |
| `scripts/` | own checks: floorplan and scan targets, reset X-check, scan shift simulation, cells by unit |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of this machine image: `signoff` (the sign-off
command, which is the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.
`.ci/run` installs the Debian packages that are missing.

## Building and testing

```
make ci           # the test command: model test, cases, sign-off lock/design/bench,
                  # channel through global placement with its checks,
                  # early sign-off of both levels; ends with "N passed, N failed"
make cases        # regenerate tests/cases from the model
make unit-tests   # unit harnesses under tests/
make channel-place top-place   # both levels through detailed placement
make reset-xcheck scan-flush   # own checks
```

Build products go to `build/`, which may be a link to a cache folder. Each
flow stage is redone when the content of its inputs changes.
