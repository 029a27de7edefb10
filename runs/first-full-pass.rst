First full pass to GDS and sign-off (channel-10, channel-11, top-12, top-13)
============================================================================

Channel-10 (commit ae20a12) went from channel-9's placement through the
clock tree, global and detailed routing, fill and GDS in 43 minutes at 8
threads. Detailed routing ended with no violation and no antenna fault, and
the first sign-off run read setup -17.9 ps (two ``mem_rd_data`` endpoints,
which global route had left at +11.0 ps) and failed these items:

- clocks: the ten capture flops, clocked 50 ps after the rx_clk pin, stood
  155 ps from the mean rx_clk arrival, where 5% of the period (125 ps) is
  allowed for port registers;
- electrical: ``scan_in[2]``, ``scan_out[0]`` and ``scan_out[1]`` met
  flops with no buffer, since the ports are buffered before the chains are
  stitched;
- sdc: the rx scan chain's budgets counted from the pin;
- bench, coverage, power, gatesim and mutants: the bench did not build,
  since the channel's configuration lacked the SRAM model that the top's
  testbench needs; equiv and rtl: the inserted scan was not listed;
  crossings: no entries.

Channel-11 (commit 9da328f) put two BUFx2 ahead of the capture branch's
BUFx6f, buffered the scan ports after the tree, counted the rx scan budgets
from the mean arrival and kept 30 ps of setup margin in the repairs. Its
sign-off run (``signoff run signoff/bdd_channel.toml --record``) passed 24
checks; the one open item is the gate-level simulation:

::

   figures: bench_pattern_cycles=28342 synth_cells=48015 die_area_um2=11963
   core_area_um2=11493 cell_area_um2=7018.8 power_mw=19.35 period_ns=0.943
   setup_slack_ns=0.026253 hold_slack_ns=0.007701
   SIGNOFF OPEN bdd_channel (not signed off): 24 passed; open: gatesim

Our own scripts on channel-11's routed layout:

.. list-table::
   :header-rows: 1

   * - Figure (channel-11, routed, extracted)
     - SS
     - FF
     - Limit
   * - core_clk insertion, skew (ps)
     - 281.3, 40.7
     - 185.8, 44.2
     - 595, 80
   * - rx_clk insertion (ps)
     - 215.9
     - 134.7
     - 350
   * - worst lane against rx_clk at its capture flop (ps)
     - -68.1
     - -33.8
     - 100
   * - scan shift, three chains (3,188, 3,185 and 494 flops)
     - pass
     -
     -
   * - SLVT share of cells
     - 0.3%
     -
     - 28%

The gate-level simulation fails at the first clock edges of the all-ones
and one random start, before any reset edge: the top's bank-conflict and
lockstep assertions are qualified by the synchronized core reset, whose
flops start at a random value. The other starts pass on both netlists.

The top
-------

Top-12 ran on channel-10's routed views with the stock tree and was
stopped after the tree: its repair started from 532 failing endpoints at
-200 ps and was still working after 10 minutes. Trial trees on the same
placement (our own sessions, placement parasitics) showed why:

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS after the tree (ps)
     - What the worst path showed
   * - stock, channels' insertion counted
     - -200 (flow's own figure)
     - SRAMs clocked about 130 ps after the channels' flops, behind a
       chain of delay buffers
   * - stock, ``-no_insertion_delay``
     - -306
     - SRAM 194 ps after the channel's pin; register tree itself 341 ps of
       skew across its gated branches
   * - SRAMs taken off and hung on register leaves
     - -536
     - register tree delayed 300 ps to meet the channels' macro tree, SRAM
       wire of 240 ps from an overloaded leaf

The channel's views give every output arc with its internal insertion
(about 250 ps at SS) and every setup arc less it, so a channel pin wants the
same clock arrival as the top's registers, and the SRAMs the same again.
None of the trials gave that, and top-13 keeps the stock tree with the
repairs bounded to the worst tenth of the failing endpoints.

Top-13 (commit 550550b, on channel-10's routed views, signed off with
channel-11's) reached GDS in about 70 minutes at 8 threads. Global routing
had no overflow on any layer (review finding R9; M4 13.7% and M6 16.9% of
their capacity), and detailed routing ended clean:

::

   M4  1751398  240299  13.72%  0 / 0 / 0
   M6  1500193  254013  16.93%  0 / 0 / 0
   Total 10643197 1204619 11.32% 0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off of top-13 (``signoff run signoff/bdd_top.toml --record``, 49
minutes at 6 threads, of which DRC took 48), the channels timed by their
views, passed 19 checks, DRC and LVS among them:

::

   figures: synth_cells=19142 die_area_um2=1.3706e+05 cell_area_um2=3725.2
   power_mw=199.24 period_ns=0.943 setup_slack_ns=-0.10296 hold_slack_ns=0.009757
   SIGNOFF FAIL bdd_top (not signed off): 19 passed; failed: structure,
   crossings, clocks, electrical, exceptions, levels; open: mutants, gatesim, slack

The items that failed or stay open:

- setup -103 ps at SS, 528 of 8,492 endpoints, from
  ``u_bank3/u_sram1/u_ram/rd_out[48]`` to ``u_channel0/mem_rd_data[48]``;
- clocks: one core_clk port register 53 ps from the mean (47 allowed) and
  71 ps of clock slew at TT on two APB flops (60 allowed);
- electrical: eight pins over the slew limit at SS (worst 430 ps against
  320), on placement buffers that the bounded repairs left;
- structure, crossings and exceptions failed for want of entries: the
  reserved record bits 35 to 32, the byte offset and penable of APB, the
  top's crossing schemes, and the bounds into the channels' rx_clk that only
  flat timing sees. The configuration now lists the first two and guards
  the last with ``BDD_FLAT``, and a run of these three checks alone on the
  same layout then passed (structure 7 of 7, crossings 12 of 12,
  exceptions 3 of 3). Two crossing entries (the link resets and the
  channels' core reset copies, both into the channel macros) are taken on
  their reasons and printed as not verified.
- gatesim: as for the channel, assertions fire at the first edges, before
  any reset edge (here the link's, in every start);
- levels: it read the channel's first sign-off run (FAIL, on a pending row
  that nothing failed under any more); the channel's recorded run is OPEN;
- mutants: 25 of 30 over all modules, as in CI.

Our own scripts on top-13 with channel-11:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion over the block (ps)
     - 674.9
     - 441.1
     - 595
   * - core_clk skew over the block (ps)
     - 120.8
     - 101.9
     - 100
   * - rx_clk insertion, pin to capture flops (ps)
     - at most 308.5
     -
     - 350
   * - worst lane of the 40 at the top's pins (ps)
     - -88.3
     - -58.7
     - 100
   * - flat setup, func (ps): all, bank read, requests
     - -577.6, -140.5, -70.3
     - see the log
     - 0
   * - flat hold, func (ps)
     - -525.2
     - -333.1
     - 0
   * - SLVT share of cells
     - 10.4%
     -
     - 28%

The scan shift simulation of the top's three chains (1,150, 1,145 and 457
flops) passed. The reset X-check on both final netlists failed one item:
``scan_out[14]`` (the pclk chain) is unknown after the first reset from an
unknown start and known after the second.

Not run: an ECO round on either routed database, and the shift mode of flat
timing beyond its summary line.

.. image:: pictures/top_run13_route.png

.. image:: pictures/channel_run10_route.png
