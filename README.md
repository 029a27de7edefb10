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

![Top layout with the SRAM row, the crossbar band and the channel row, routing shown (run top-26)](runs/pictures/top_run26_final.png)

The block is **not signed off**. The last release is 1.3 (commit d4c8f02,
tag release-1.3, run release-1.3): SIGNOFF PASS for `bdd_channel` and
SIGNOFF OPEN for the top. Release 1.3's top was release 1.2's routed top
with the MORE flag of the peak record added as a functional ECO. Its
patches and sign-off configuration stay in `eco/release-1.3`, outside the
build and CI; they run at commit d4c8f02, where they are `eco/*.patch` and
`signoff/bdd_top_eco1.toml`.

Main builds release 2.0 from RTL, with MORE in the RTL, the power recovery
(SRAM clock gates opened by set roles, synthesis clock gates, spare cells,
a smaller channel outline), a channel whose parameter `BUTTERFLIES` works
at 1 as at 2, and the SRAM timed at SS and FF with a derate taken from the
kit's own corner spread (plan, "SRAM timing at SS and FF"). Its latest
layouts are runs channel-16 (`runs/layouts-2.0-mended.rst`, built from RTL
at commit 1845345) and top-26 (`runs/clock-leaves-top-26.rst`, built on
channel-16 at commit 67b20fb, whose clock tree takes every buffer that
drives a register's clock pin as a leaf, those behind clock gates
included), both in the working build. Since then the routed ECO stage
has changed (`flow/eco.mk`, `flow/eco_pick`): each of its passes is timed
from the extraction of its own final routing, a second pass repairs again
from that extraction while the best pass misses, and the stage writes the
best timed pass. The layout made with it, run top-27
(`runs/eco-passes-top-27.rst`), **did not finish**: it repeated channel-16
and top-26 up to the top's first ECO pass, and the second pass crashed
OpenROAD in its setup repair. Top-26 is still the last finished top, and
at this commit neither level's ECO stage has run in the flow. The
sign-off command and our own checks on channel-16 and top-26 gave:

- `bdd_channel`: **SIGNOFF PASS**, 28 checks, its figures equal to the
  recorded ones of `runs/signoff.csv`.
- `bdd_top`: **SIGNOFF OPEN** on two listed misses: setup at SS (-44.9 ps
  on one bank read bit, an estimate that rests on the SRAM derate) and the
  mutants (25 of 30). The clock check passes: the worst register clock pin
  has 32.9 ps of slew at TT (limit 60).
- Our own checks: flat timing misses setup at SS (bank read -71.2 ps,
  requests -14.2 ps, estimates) and the view comparison fails as before;
  both are listed. Every other own check passes.

Release 2.0 is not yet released: no clean-clone release run has been
made, and its top does not meet setup at SS under the SRAM derate. The
hand-off views of these layouts were written in the working build (`make
views RUN=top-26 CHANNEL_RUN=channel-16` at commit 67b20fb) and pass
their own check, 28 of 28.

## The SRAM derate and what rests on it

The kit's `fakeram_256x128` has a typical timing view only (0.7 V, 25 C).
Both modes' top constraints take its delays 1.60 late and 0.67 early and
its setup requirement 1.60 late, the bounds of the kit's own RVT flops'
clock-to-output spread from TT to SS and FF (`scripts/sram_derate`, plan
"SRAM timing at SS and FF"); its hold requirement stays 50 ps. Every
figure below of a path that starts or ends at an SRAM is an **estimate**,
and so are power and IR drop, which count each SRAM at no less than the
sign-off's 4 mW. With the earlier flat 10%, which had no derived basis,
the bank read had +14.0 ps (release 1.3). Under the derate the bank read
and the requests together miss by about 85 ps in flat timing at SS; the
architecture fixes the bank read at one cycle, so no placement of the SRAM
clock closes both. The hold at the SRAM inputs keeps +32.9 ps at FF and
+125.9 ps at SS against 50 ps (+11.9 and +104.9 ps against 71 ps, the
flops' median hold spread at SS applied to it).

## Targets

Release 2.0 figures are from runs channel-16 and top-26 and their
sign-off; release 1.3's from run release-1.3. "Estimate" marks a figure
that rests on the SRAM's typical-only view.

| Target | Limit | Release 2.0 (channel-16, top-26) | Release 1.3 | Source |
|---|---|---|---|---|
| Cycles per pattern, sustained | at most 46,000 | 28,342 | 28,342 | sign-off bench `bench_pattern_cycles` |
| One-butterfly channel, pattern of 16 refined peaks | about 70,000 in the plan's budget (69,160), at most 92,000 | 51,929 cycles; every pass, NMS and the refinement match the model | wrote 0 for half of every FFT and hybrid pass | `make unit-tests` (`tests/channel`, BUTTERFLIES 1) |
| Block power at the sustained workload (TT, `func`) | at most 178 mW | 161.9 mW (estimate): four channels 60.3 mW (15.08 mW each), SRAMs 91.3 mW, the top's own cells 10.2 mW | 198.2 mW | sign-off `power_mw` |
| Placed cells (estimates: 26,000 a channel, 17,000 of the top's own, about 121,000 in all) | estimates | channel 48,325, top's own 26,415, block 219,715; two butterflies a channel, load-enable muxes, scan, hold buffers and spare cells make the difference (plan, "Size at the first synthesis") | 50,084; 25,004; 225,340 | sign-off `placed_cells` |
| Channel sign-off, both modes | SIGNOFF PASS | PASS, 28 checks; setup +47.9 ps at SS, hold +9.6 ps (its bank port budgets were set from the SRAM's typical view with 10%, an estimate; flat timing judges those paths) | PASS | sign-off |
| Top sign-off, both modes | SIGNOFF PASS | OPEN: setup -44.9 ps at SS (estimate, listed), mutants (listed); hold +8.9 ps at SS, +7.6 ps at FF | OPEN (mutants, ECO goal) | sign-off |
| Flat timing, top with four channels, SS and FF, both modes | slack at least 0 | setup -71.2 ps at SS (estimate; bank read -71.2 ps, requests -14.2 ps), +121.0 ps at FF; hold +8.9 ps at SS, +7.6 ps at FF; shift mode passes | setup +10.6 ps (estimate, with a flat 10% SRAM derate), hold +2.8 ps | `make flat-timing` |
| Hold at the SRAM inputs | at least 0 against the view's 50 ps | func mode: +32.9 ps at FF, +125.9 ps at SS (estimate); shift mode not timed by this check (skipped: the SRAM gates' test enable is held at 1 there, and OpenSTA passes no clock edge through such a gate; the sign-off times that mode) | not measured | `make flat-timing` |
| Channel outline | derived at the freeze | 99.792 x 112.86 um (11,263 um2) | 99.792 x 119.88 um | sign-off |
| Top die | | 440.64 x 298.08 um (131,346 um2) | 136,105 um2 | sign-off |
| `core_clk` insertion over the block | at most 595 ps | 590.1 ps at SS, 394.4 ps at FF | 551.4, 373.9 ps | `make clock-report` |
| `core_clk` skew over the block; inside a channel | 100 ps; 80 ps | 95.1 / 79.8 ps; 55.7 / 51.7 ps (SS / FF) | 94.0 / 72.2; 40.9 / 46.0 ps | `make clock-report` |
| `rx_clk` insertion | at most 350 ps | 307.3 ps at SS from the top's pins | 313.0 ps | `make clock-report` |
| Lane data against its `rx_clk` at the capture flop | within 100 ps, SS and FF | worst of 40 lane edges -63.5 ps at SS, -40.4 ps at FF | -74.2, -50.5 ps | `make lane-skew` (`doc/lane_skew.rst` holds release 1.3's table) |
| Clock slew at register pins | at most 60 ps at TT | top: none of 2,771 pins over, 32.9 ps at worst; channel passes | passes | sign-off clocks |
| Slew, capacitance, fanout at SS | at most 320 ps, Liberty limits | no pin over a limit at either level | passes | sign-off electrical |
| Static IR drop, 4 mW counted for each SRAM | at most 3% per rail, shared 2% the top and 1% a channel | top 1.27%, channel 0.24% (estimates) | 1.47%, 0.39% | sign-off ir |
| SLVT share at each level | at most 28% | channel 0.4%, top 14.5% of cells | 0.3%, 6.6% | `make utilization` |
| Top global route overflow (R9) | none | 0 on every layer | 0 | flow log |
| DRC, LVS, routing | clean | clean at both levels | clean | sign-off |
| Routing layers | at most M6 in the channel, M7 at the top | channel M6, top M7 for signal and clock wires, M9 for its supply straps | same | `make layout-facts` |
| Reset X-check, scan shift | every output known; every chain shifts | 32 of 32; all 15 chains of the block and the channel's 3 shift | 32 of 32 | `make reset-xcheck`, `make scan-flush` |
| Gate-level simulation | every run, every start | passes at both levels | passes | sign-off |
| Coverage on RTL | 90% lines and branches | top 96.7% lines, 94.1% branches; channel 94.4%, 91.0% | 96.7%, 94.1% | sign-off coverage |
| Channel utilization at RTL freeze | 58% | 58% by the outline's derivation, 56.8% placed | 56.2% placed | `make utilization` |
| Plain channels between partitions | at most 12 um | widest 10.368 um, narrowest 0.912 um | same | `make layout-facts` |
| Link FIFO at the lowest `core_clk` rate, 450 MHz | at most 7 of 8 entries, no point lost | 3 entries in every FIFO, no point lost | same | `make link-fifo` |
| Mutants | 26 of 30, 14 of 20 control | top 25 of 30 (listed), control 17 of 20; channel passes (27 of 30, 16 of 20) | 25 of 30 | sign-off |
| Hand-off views against the routed top | within 5 ps | input arcs within 0.01 ps, output arcs within 1.09 ps (SS), 0.75 ps (FF) and 0.85 ps (TT); no absolute path in a name; 28 of 28 checks | 28 of 28 checks | `make views` |

## Open items

Every open item stands in `signoff/pending` with its figure and cause:

- Setup at SS through the SRAMs (top sign-off -44.9 ps, flat timing -71.2
  ps on the bank read and -14.2 ps on the requests). These are estimates
  that rest on the derate of the SRAM's typical view; the cause is the
  derated read (348.8 ps) on a path that the architecture fixes at one
  cycle. The bank read would close if the macro's real read at SS were at
  most about 1.28 times its typical 218 ps. Top-26 misses by more than
  top-25 (-37.6, -71.0 and -12.9 ps), the listed figures, from a
  placement run again on the same inputs: routing the paths again moved
  single bank read bits by up to 35 ps (bit 3 from -9.6 to -44.9 ps, bit 8
  from -37.6 to -9.9 ps), and top-26's routed ECO stage handed on its full
  reroute untimed, which took the worst path from -31.1 to -44.8 ps. The
  stage now times and judges every pass after its last routing, but its
  second pass crashed OpenROAD on the top (signal 11 in
  `GlobalRouter::addDirtyNet`, from `swapMaster` in the setup repair), so
  no layout has yet come back to top-25's figures
  (`runs/eco-passes-top-27.rst`). The ECO's setup repair cannot move the
  worst bank read path at all (sizing, pin swaps and threshold voltages
  leave it at its routed figure), so a second pass gains only where its
  new routing happens to be shorter: one run by hand with the crash
  avoided gave -46.4 ps, worse than the first pass's -44.8 ps.
- Mutants: 25 of 30 are caught at the top against a bar of 26. The five
  survivors (saturation constant, a multiplier's over-range sign, a link
  FIFO read-pointer bit, a clock gate's test enable, the AGU's hybrid flag)
  show only at inputs, clock rates or test settings outside the
  specification (plan, "Mutants that stay open"); four attempts at a test
  are listed.
- The channel views read the paths across a channel's edge 20 to 35 ps
  better than flat timing at SS (`make view-compare` fails), because
  `write_timing_model` characterizes each arc at an ideal input slew while
  the top brings more slew to the channel's clock and read-data pins
  (`runs/views-against-flat.rst`).

Known weaknesses that are not misses of a target:

- `make ci` does not run the unit harnesses; `make unit-tests` runs them
  (the one-butterfly channel among them), and no release run has.
- The one-butterfly channel keeps the hybrid unit's two lanes, so its area
  gains less than a butterfly.
- The channel's bank port budgets (600 and 550 ps) were set with the
  earlier 10% derate and are kept; under the present derate the outside of
  the paths needs 699 and 560 ps (plan, "Channel port budgets"). Flat
  timing judges these paths.
- The SRAM's hold requirement is not derated; the margins against 71 ps
  are given above.

The run records are in `runs/` (`runs/runs.rst` is the table,
`runs/eco-passes-top-27.rst` the ECO stage's passes and the unfinished
layout made with them, `runs/clock-leaves-top-26.rst` the latest finished
top and the sign-off of both levels, `runs/layouts-2.0-mended.rst` the channel's latest layout,
`runs/layouts-2.0.rst` release 2.0's first layouts, `runs/release-1.3.rst`
the last release run, and `runs/signoff.csv` holds the sign-off command's
recorded figures of channel-16 and top-26).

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
| `scripts/` | own checks: floorplan and scan targets, reset X-check, scan shift simulation, clock trees, lane skew, flat timing (bank paths and SRAM inputs too), utilization and SLVT; the SRAM derate's corner spread (`scripts/sram_derate`) |
| `eco/` | the ECO tools, kept for the next ECO (a metal-only change on the spare cells): applying patches to a copy of the sources, the cone comparison of two syntheses, and the patch, route, repair, path and picture steps (`eco/eco.mk`); release 1.3's patches are part of the sources since release 2.0, so `make eco1` stops until a patch is written; `eco/release-1.3` keeps release 1.3's patches and its ECO sign-off configuration, outside the build and CI (they run at commit d4c8f02) |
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
make ci           # the test command: model test, the ECO stage's pass judge (tests/eco_pick), cases,
                  # sign-off lock/design/bench/coverage/mutants,
                  # channel through global placement with its checks, top synthesis,
                  # early sign-off of both levels; ends with "N passed, N failed"
make unit-tests   # unit harnesses under tests/, the channel with BUTTERFLIES 2 and 1 (not part of make ci)
make layouts      # both levels to GDS from RTL (the channel first, the top on its routed views)
make signoff      # layouts, the sign-off command on the channel and the top, and our own scripts
make own-checks   # our own scripts alone, on the layouts that ship (part of make signoff)
make views        # hand-off views of the channel and the top under build/handoff/ and their own check
make flat-timing  # the top with its four channels, flat, both modes at SS and FF
make flat-timing-selftest  # flat timing fails on bad inputs (one case needs make layouts)
make view-compare # channel views against flat timing, path by path
make power-report # power by class, unit and clock tree from a sign-off power run (POWER_SIGNOFF, POWER_TOP)
make flat-timing-cts  # the top after its tree against the routed channel, flat
make link-fifo    # the slow_core run at 450 MHz with a probe in every link FIFO
make layout-facts # plain channel widths and routing layers of the final layouts
make flat-repair-selftest  # the flat repair's swap step stops on a bad swap list
make eco1         # a functional ECO from eco/*.patch on the final top (none is open; it stops without a patch)
make cases        # regenerate tests/cases from the model
```

Build products go to `build/`, which may be a link to a cache folder. Each
flow stage is redone when the content of its inputs changes. Layouts of
both levels from RTL took about three hours on eight threads (channel-16
and top-25: 08:59 to 11:56), and the sign-offs and own checks of `make
signoff` about 45 minutes more. A detailed-route session on the whole top
takes 20 to 22 GB of memory, so two of them do not fit side by side on a
47 GB machine. `scripts/sram_derate/corner_spread.py` rewrites
`scripts/sram_derate/corner_spread.txt` from the kit's Liberty files.
