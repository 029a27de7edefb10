Closure runs (channel-12, top-14, channel-13, top-15)
=====================================================

The first full pass left the channel open on gate-level simulation alone and
the top failing setup by 103 ps after a stock clock tree (runs channel-11 and
top-13). These runs rebuild both levels with the fixes below, in the order in
which they were found.

Flat timing read the constraints with ideal clocks
---------------------------------------------------

Flat timing of top-13 with channel-11 read hold -525.2 ps at SS, where the
top's own sign-off read +9.8 ps. The worst path was a port:

::

   Startpoint: scan_in[12] (input port clocked by core_clk)
      0.0    0.0   clock network delay (propagated)
      0.0    0.0 v input external delay
     69.2   data arrival time
    582.8 ^ u_apb/tmpl_data_q[97]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -525.2   slack (VIOLATED)

``scripts/flat_timing`` sourced the SDC before it propagated the clocks, so
``at_mean_arrival`` returned a plain ``-clock core_clk`` and every port budget
counted from 0, about 580 ps ahead of the registers. The script now sets
``clock_tree_built`` before it reads the SDC, as sign-off does. The path by
path comparison of the two analyses is in `views-against-flat
<views-against-flat.rst>`_; it also found the ``core_rst_n`` bounds into
``rx_clk`` set for flat timing only, which the flow's own repair then met as a
-775 ps setup miss (run top-14, stopped).

Channel-12: read-data hold buffers
----------------------------------

Channel-11 had about 150 ps of hold buffers at SS on every ``mem_rd_data``
bit, five BUFx2 in front of each port register, since the SDC gave the read
data a hold budget of 0 against the channels' mean clock arrival and the
flow repaired hold with 15 ps of margin. In flat timing those buffers were
the largest share of the bank read's -140.5 ps. Channel-12 (commit dc380ab,
outline fixed at 99.792 x 119.88 um) was built with a budget of 60 ps, the
earliest arrival that a top register and one gate give at FF. It signed off
with setup +47.7 ps and hold +5.3 ps, DRC and LVS clean, but failed the sdc
check:

::

   FAIL  sdc          19 of 21 items passed, 794 s
         fail input_delay/func: mem_rd_data[0], mem_rd_data[100], mem_rd_data[101] and 125 more:
           [0.06, 0.6] ns against the mean clock arrival at SS (min at most 0, max at least 0.6)

The specification holds the read data's ``-min`` to at most 0. Timed with 0,
channel-12 missed hold by 41.7 ps at FF on 128 read bits, so the budget went
back to 0 and the channel was rebuilt (channel-13) with the hold buffers that
the specification's budget needs.

Top-14: the designed core_clk tree
----------------------------------

Top-14 (commit 77e1a46, on channel-12's views) was the first top with the
designed tree of ``flow/bdd_top/clock_tree.tcl`` (plan, "The top's core_clk
tree"). Its tree stage reported, at placement parasitics:

::

   [INFO FLW-0960] Late leaves: 2 branches late, 1 given a buffer of their own
   [INFO FLW-0958] Balance at slow: 7 buffers ahead of the registers and SRAMs, 2 more ahead
                   of the SRAMs; registers 2.8 ps before the channels' registers, SRAMs 9.1 ps
                   before the registers
   [INFO FLW-0959] slow     channel registers             493.3
   [INFO FLW-0959] slow     top registers                 490.6
   [INFO FLW-0959] slow     SRAM clock pins               481.5
   [INFO FLW-0959] fast     channel registers             329.6
   [INFO FLW-0959] fast     top registers                 318.8
   [INFO FLW-0959] fast     SRAM clock pins               318.0

The repairs after the tree, now over every failing endpoint, took setup from
-86.6 ps (859 endpoints, worst on the read data) to +30.0 ps, the
repairs' margin, and inserted 2,027
hold buffers. The run was stopped in global routing when channel-12 had to be
rebuilt, since its views carry no hold buffers on the read data.

Channel-13: the specification's hold budget
-------------------------------------------

Channel-13 (commit fe5b19c) repeated channel-12 from its floorplan with the
read data's ``-min`` back at 0. Global placement came out identical, so
placement was kept. The tree stage's hold repair inserted 3,719 buffers
against channel-12's 3,219, about four for each read bit. The ECO stage timed
the routed channel with a fresh extraction and found nothing to repair:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS             42.2          0.0         31.0          0.0      0      0      0
   route  func   FF            193.5          0.0          3.5          0.0      0      0      0
   route  shift  SS           2445.1          0.0         32.5          0.0      0      0      0
   route  shift  FF           2520.2          0.0         11.0          0.0      0      0      0
   [INFO FLW-0981] The repairs changed nothing, so nothing is routed again

Its first ECO run, with the tree stage's margins of 30 ps setup and 15 ps
hold, added 289 hold buffers where sign-off's hold was already met, and the
router then stalled at 20 violations against the nets that it held, so the
ECO now repairs to 5 ps of setup and 3 ps of hold. The channel's own clock
report reads ``core_clk`` insertion 279.1 ps at SS and 184.0 ps at FF, skew
41.6 and 45.0 ps, and ``rx_clk`` insertion 220.3 ps at SS.

The port registers that take the read data (``u_ctrl/data_q``) are clocked
about 47 ps after the channel's mean arrival at FF (clock report of
channel-12, timed with ``-min 0``), which is why they need hold buffers at
all. Clocked at the mean, the registers would need none, and the bank read
would gain about 40 ps at SS. That is left for a later rebuild of the
channel.

Channel-13 signed off in both modes (``signoff run signoff/bdd_channel.toml
--record``):

::

   figures: bench_pattern_cycles=28342 synth_cells=48062 die_area_um2=11963 core_area_um2=11493
     cell_area_um2=6993 wire_length_um=2.0694e+05 power_mw=19.289 period_ns=0.943
     setup_slack_ns=0.043518 hold_slack_ns=0.003506 timed_endpoints=27960 exceptions=26
   SIGNOFF PASS bdd_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record

Top-15: tree, route and sign-off
--------------------------------

Top-15 (commits 4190c37 to 08d514d) was placed on channel-12's views, which
differ from channel-13's only in the read data's timing arcs, and took its
tree, global and detailed routing on channel-13's views (``make -o`` on the
placed database, since the views' new content would otherwise have restarted
the floorplan). The output port buffers now stand beside their pins. The
tree stage balanced as follows, with the SRAMs held 30 ps early
(``BDD_SRAM_EARLY``):

::

   [INFO FLW-0958] Balance at slow: 7 buffers ahead of the registers and SRAMs, 1 more ahead
                   of the SRAMs; registers 2.9 ps before the channels' registers, SRAMs 32.9 ps
                   before the registers

Setup after the tree went from -200.9 ps (1,619 endpoints, the read data
carrying the channel's new hold buffers) to -6.8 ps with the repairs; global
route had no overflow on any layer and left -55.7 ps on 175 endpoints at its
own estimate, and detailed routing ended with no violation. Flat timing at
the tree stage (``make flat-timing-cts``) read the bank read at -39.9 ps and
the requests at -6.6 ps at SS.

The clock report of the routed top meets every clock target:

.. list-table::
   :header-rows: 1

   * - Figure (``make clock-report``)
     - top-13
     - top-15 SS
     - top-15 FF
     - Limit
   * - core_clk insertion over the block
     - 674.9 ps (SS)
     - 549.9 ps
     - 369.5 ps
     - 595 ps
   * - core_clk skew over the block
     - 120.8 ps (SS)
     - 86.0 ps
     - 72.9 ps
     - 100 ps
   * - core_clk skew inside a channel
     - 40.7 ps (SS)
     - 41.6 ps
     - 45.0 ps
     - 80 ps
   * - rx_clk insertion, worst link
     - 308.5 ps (SS)
     - 312.5 ps
     - 203.6 ps
     - 350 ps

The lanes stay within budget (worst -71.9 ps at SS and -44.4 ps at FF,
``doc/lane_skew.rst``), the reset X-check passes 32 of 32 with
``scan_out[14]`` known after every reset, the scan shift simulation passes
all six top chains and three channel chains, and SLVT is 10.7% of the top's
cells.

Sign-off of top-15 (``signoff run signoff/bdd_top.toml``) passed 23 checks,
among them DRC, LVS, equivalence, gate-level simulation at every start,
crossings, structure, power and routing, and failed these:

::

   OPEN  slack   fail setup/func/SS: -0.034479 ns, u_bank3/u_sram0/u_ram/rd_out[50] to
                 u_channel0/mem_rd_data[50]; 6 of 8492 endpoints miss
                 fail hold/func/FF: -0.000941 ns, u_apb/tmpl_data_q[86]$_DFF_P_/QN to
                 u_bank2/u_sram3/u_ram/wd_in[86]; 1 of 8340 endpoints miss
   OPEN  clocks  fail slew/func/TT: 70.088 ps (at most 60), u_peak_out/entry[3][13]$_DFFE_PP_/CLK
   OPEN  electrical  fail slew/func/SS: 14 pins over; worst place14237/Y 0.3918 ns (at most 0.32)
   FAIL  exceptions  10 of 56 exceptions match no path in any mode (the core_rst_n bounds)
   FAIL  ir      fail drop/VSS: 4.3116 % (at most 2), 30.2 mV at clkbuf_leaf_80_core_clk_regs

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13 with channel-11
     - top-15 with channel-13
   * - Sign-off setup (views), SS
     - -103 ps, 528 endpoints
     - -34.5 ps, 6 endpoints
   * - Sign-off hold, FF
     - +9.8 ps
     - -0.9 ps, 1 endpoint
   * - Flat setup, SS (bank read / requests)
     - -140.5 / -70.3 ps
     - -59.5 / -10.5 ps
   * - Flat hold, SS / FF
     - -525.2 ps (port budgets at 0) / -333.1 ps
     - +4.3 / -0.9 ps
   * - Checks passed
     - 19
     - 23

The ECO stage timed the routed top as sign-off does (setup -34.5 ps, hold
-0.9 ps at FF, 14 slew pins at SS) and then crashed OpenROAD twice in its
setup repair, in buffer removal and then in rebuffering (signal 11 in
``GlobalRouter::getPinGridPositions``). The third run, limited to sizing,
pin swaps and threshold voltage swaps, did not finish before this record was
written, so top-15 was finished from its routed database
(``FINAL_FROM=route``) and signed off as it stands. Its layout:

.. image:: pictures/top_run15_route.png

``make view-compare`` on top-15 with channel-13 still fails: all 40 of the
worst setup paths across the boundary read 21 to 49 ps better with the
channel views than flat at SS (worst pair -34.5 ps against -59.5 ps, through
``u_channel0/mem_rd_data[50]``), while hold passes at SS and one of 40 pairs
differs at FF (``u_channel1/core_rst_n``, 38.7 ps against 17.5 ps).

What was not run on top-15: the hand-off views and their check, and a second
sign-off after an ECO.

The five ``core_rst_n`` bounds of each mode matched no path at sign-off,
which reads the channel views with the mode's case analysis, while the flow,
which leaves scan enable and test mode free, timed the same pins as a
-775 ps setup path without them (top-14). The SDC now sets them only in the
flow (``BDD_SCAN_FREE``) and in flat timing (``BDD_FLAT``); the early
sign-off of the top then passes its exceptions check (3 of 3). Top-15 was
built with the bounds set everywhere, which the flow reads in the same way.

The sign-off of top-15 with ``--record`` finished after these records were
first written: 23 passed; failed ir and exceptions; open mutants, slack,
clocks and electrical (``runs/signoff.csv``). The ECO stage also finished on
top-15 (44.5 minutes at six threads, 37 of them in detailed routing, which
repeats two full passes however small the change): setup at SS went from
-34.5 to -0.9 ps, hold at FF from -0.9 to +4.2 ps and slew pins at SS from
14 to 8, timed with the SDC of its start. Its database was not finished or
signed off. The after rows of ``build/bdd_top/eco.rpt`` are not the ECO's,
since the SDC changed (commit 5cf9a70) between its before and after timing.
With that SDC the ``core_rst_n`` path into ``rx_clk0`` is still timed with
the mode's case analysis, at -861 ps, so the change of 5cf9a70 is in doubt;
it stands in ``signoff/pending``.

Channel-14: a clock branch for the read data
--------------------------------------------

Channel-13's read-data port registers sat on the tree builder's leaves at
the end of long level-4 wires. Wire delay does not scale with the corner
as cell delay does, so these registers were about 20 ps early at SS and
25 ps late at FF against the mean (a probe of channel-13's final database
with its SPEF, one corner a session). The hold budget of 0 at
``mem_rd_data`` at FF then cost about four hold buffers on every read bit,
and the top's bank read missed by 34.5 ps on top-15.

Channel-14 (commit 6748db6, restarted from channel-13's placement) moves
the 128 registers after the tree to a branch of their own
(``flow/bdd_channel/read_clock.tcl``): BUFx4f stages from the ``core_clk``
pin on the same edge and four BUFx12f leaf drivers. The script adds stages
until the registers would come later than 5 ps ahead of the mean at either
corner:

::

   [INFO FLW-0954] Read-data branch, 10 stages: slow -6.1 fast -21.0 ps from the mean
   [INFO FLW-0954] Read-data branch, 11 stages: slow 10.1 fast -11.7 ps from the mean
   [INFO FLW-0956] Read-data branch: 128 registers behind four leaf drivers and 10 stages, slow -6.1 fast -21.0 ps from the mean

A first trial kept the registers 10 ps ahead at FF only (11 stages, 10 ps
late at SS), and the tree stage still put two hold buffers on each bit for
the SS hold check. The ECO stage repaired one slew pin and one hold
endpoint and routed them clean:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS             54.3          0.0          1.6          0.0     18      0      0
   route  func   FF            196.9          0.0          6.7          0.0     36      0      0
   eco    func   SS             53.8          0.0          6.1          0.0      0      0      0
   eco    func   FF            196.7          0.0          6.8          0.0      0      0      0
   [INFO FLW-0974] ECO routing violations: 0

The read paths from ``mem_rd_data`` into ``u_ctrl/data_q``, timed on the
final databases with their SPEF (same probe):

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel-13
     - Channel-14
   * - Hold buffers on a read bit (mean)
     - 3.94
     - 0.99
   * - Worst setup slack at SS, channel budget (ps)
     - 58.8
     - 146.4
   * - Worst hold slack at SS / FF (ps)
     - 73.7 / 15.1
     - 5.2 / 9.6
   * - Register clock arrival at SS (ps, late)
     - 273.9 to 285.0
     - 275.8 to 284.9

The channel's clock report: ``core_clk`` 244.3 to 285.3 ps at SS and 141.1
to 187.1 ps at FF over 6,373 registers, ``rx_clk`` at most 220.7 ps at SS.
The release run (commit 180bc0f, clean clone, eight threads) built the
channel from the same files and gave the same ECO report line for line.

.. image:: pictures/channel_run14_final.png
   :width: 360

The top's channel reset bounds
------------------------------

Each channel synchronizes its ``core_rst_n`` pin into ``rx_clk``, so the
top's copy registers of the core reset reach an ``rx_clk`` check in every
channel view. The bounds on that crossing went through the forms below, each
judged with ``signoff run --only exceptions,slack`` on top-15's layout:

.. list-table::
   :header-rows: 1

   * - Form
     - Exceptions check
     - Slack
   * - ``-from core_clk -through u_channelN/core_rst_n -to rx_clkN``
     - fails, matches no path
     - passes the crossing
   * - no bound (flow and flat timing only)
     - passes
     - ``g_channel_reset[3].copy_q`` to ``u_channel3/core_rst_n`` at -894 ps
   * - ``-from core_clk -through`` the copy register's output
     - fails, matches no path
     - passes the crossing
   * - ``-from`` the copy register's clock pin ``-to rx_clkN``
     - passes (3 of 3)
     - passes the crossing

The cell form (``-from`` the copy register) also passed both, but a release
build from a clean clone at commit 180bc0f then stopped in the top's
floorplan:

::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 462 STA-0562

The scan swap destroys and recreates every flop, the bound's object died
with it, and the floorplan stage's ``write_sdc`` wrote an empty ``-from``.
``flow/bdd_top/post_floorplan.tcl`` now removes every exception that starts
at a flop's clock pin ahead of the swap, and ``flow/reload_sdc.tcl`` reads
the constraints again after it. The release build was stopped there, and
the release is not made in this round.

Top-16: on channel-14, finished from routing
--------------------------------------------

Top-16 (commits 9f86cb6 to the flow change that finishes the top from its
routed database; 14 threads) was built from synthesis on channel-14's
views, with the SRAM clocks 10 ps ahead of the top's registers (30 on
top-15), slew and capacitance repaired to 80% of their limits, the halo of
the channels' power grid at 0.5 um and the new far-sink rule in the tree.
The tree stage's report:

::

   [INFO FLW-0962] Far sinks: 4 leaves gave their far registers a copy of their buffer
   [INFO FLW-0958] Balance at slow: 7 buffers ahead of the registers and SRAMs, 1 more ahead of the SRAMs;
     registers 10.5 ps before the channels' registers, SRAMs 36.8 ps before the registers

The SRAM H moves in whole buffers of about 27 ps and is never held less
than ``BDD_SRAM_EARLY`` ahead, so it stands 36.8 ps ahead, not 10. Global
routing had no overflow, and its repair left the worst endpoint at +28.2 ps
(a bank read, placement estimate). The routed top, timed with a fresh
extraction:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS              3.2          0.0         19.9          0.0      3      0      0
   route  func   FF            175.0          0.0          2.4          0.0      0      0      0

The ECO stage repaired 58 setup endpoints to its 25 ps margin with 22
resized cells, one hold endpoint and the slew pins, and then stopped in
detailed routing:

::

   [ERROR DRT-1231] Pin u_reduce/pair_low\[11\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 278 DRT-1231

The flop is not among the repaired cells. The same error came back with
the nets of every cell within 1 um of a repaired cell routed again (517
nets), with the repaired cells padded by two sites, and with a repair of
slew and one hold endpoint alone (setup margin 0, 29 cells). A trial that
caught the error, removed the 39 wires of the flop's and its neighbours'
nets and routed again got past DRT-1231, but the router then stalled at
556 violations through its 64th iteration, so it was not kept. The top is
now finished from its routed database (``bdd_top_FINAL_FROM = route`` in
``flow/flow.mk``) until the cause is found; the channel keeps its ECO.

Sign-off of top-16 (``signoff run signoff/bdd_top.toml -j 8 --record``,
after the pending rows of slack, clocks and IR were removed):

::

   SIGNOFF OPEN bdd_top (not signed off): 27 passed; open: mutants, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - Check
     - Top-15
     - Top-16
   * - setup at SS (views)
     - -34.5 ps
     - +3.2 ps
   * - hold at FF
     - -0.9 ps
     - +2.4 ps
   * - slew pins over the limit at SS
     - 14 (worst 391.8 ps)
     - 3 (worst 344 ps)
   * - clock slew at TT
     - one pin at 70.1 ps
     - passes
   * - static IR drop, VSS
     - 4.31%
     - passes
   * - exceptions
     - fails (bounds matched no path)
     - passes

Our own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - setup -23.4 ps (bank 3 to channel 0 read), requests -18.8 ps; hold +7.1 ps
   * - flat timing, func, FF
     - setup +190.3 ps, hold +2.4 ps
   * - flat timing, shift
     - passes (setup +2,468.7 ps, hold +7.1 ps at SS)
   * - clock report
     - 26 passed; ``core_clk`` 550.5 / 375.3 ps insertion, block skew 93.8 / 74.2 ps (SS / FF)
   * - lane skew
     - 9 passed; worst lane edge -74.2 ps at SS, -50.5 ps at FF
   * - view compare
     - fails; views better than flat timing on all 40 worst boundary setup paths (up to 32.4 ps), 5 of 40 hold pairs at FF differ by more than 10 ps

The bank read gained 36 ps in flat timing against top-15 (-59.5 to -23.4 ps)
and the requests lost 8 ps (-10.5 to -18.8 ps). The SRAM clocks lead the
top's registers by 36.8 ps at the tree stage, which favours the reads; one
buffer less in the SRAM H would move about 27 ps from the reads to the
requests, and the two together still lack about 40 ps in flat timing.

.. image:: pictures/top_run16_final.png
   :width: 480

Top-17: the ECO on top-16's routed database
-------------------------------------------

Top-17 is top-16's routed database (the same synthesis, placement, tree and
routing; the release build reproduced its detailed route pass for pass) put
through the ECO stage as changed at commits 4f763d2 and e8372fc, on
6 threads, and finished from the ECO's database:

- The detailed route starts from no signal wires (``BDD_ECO_REROUTE_ALL``).
  Every net is routed again from the guides that the routed database keeps,
  so the pin access of the whole block is worked out afresh. A first trial
  with this alone routed clean in 38 minutes on 8 threads, past the
  DRT-1231 of top-16, but its setup came out at -6.6 ps at SS on a request
  into bank 2, where the repair had read +25.3 ps.
- The cause was the repair's parasitics: a net that a repair touches is
  estimated from placement from then on. On the request, an AO22 sized up
  on a 69 fF net of a BUFx10 read 138.9 ps once routed. The setup repair now
  runs three rounds (``BDD_ECO_SETUP_ROUNDS``), each after reading the
  extraction again over every net that it holds, at a margin of 35 ps
  against the 32.4 ps by which the views read the bank read better than flat
  timing (``views-against-flat.rst``).

The ECO's own lines:

::

   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 28 nets.
   [INFO RSZ-0051] Resized 67 instances: 55 up, 0 up match, 0 down, 12 VT
   [INFO FLW-0979] ECO setup round 2: worst slack at SS -2.6 ps with the extraction read again
   [INFO RSZ-0051] Resized 31 instances: 25 up, 0 up match, 0 down, 6 VT
   [INFO FLW-0979] ECO setup round 3: worst slack at SS 9.9 ps with the extraction read again
   [INFO RSZ-0051] Resized 71 instances: 14 up, 0 up match, 0 down, 57 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0971] ECO cells: 93 added, moved or of a new footprint, 0 removed
   [INFO FLW-0973] ECO: 27718 routed nets lose their wires and are routed again
   [INFO FLW-0974] ECO routing violations: 0

Reading the extraction again gives 480 STA-1651 warnings, one for each SPEF
pin that a repair moved to another net (the buffered and pin-swapped nets),
whose parasitics are then partial until the next estimate; the after rows
come from a fresh extraction. The ECO report, before and after (48 minutes
of detailed routing on 6 threads):

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS              3.2          0.0         19.9          0.0      3      0      0
   route  func   FF            175.0          0.0          2.4          0.0      0      0      0
   eco    func   SS             16.5          0.0         19.0          0.0      0      0      0
   eco    func   FF            177.9          0.0          3.2          0.0      0      0      0
   eco    shift  SS           2501.8          0.0         24.8          0.0      0      0      0
   eco    shift  FF           2528.0          0.0          3.2          0.0      0      0      0

Flat timing of top-17 with channel-14 (``make flat-timing``): 38 passed, 2
failed.

::

   FAIL func slow setup WNS -2.8 ps, TNS -2.8 ps
   PASS func slow setup through mem_rd_data, worst slack 2.4 ps from u_bank3/u_sram0/u_ram/rd_out[61] to u_channel0/u_ctrl/data_q[61]$_DFFE_PN_/D
   FAIL func slow setup through requests, worst slack -2.8 ps from u_channel2/u_ctrl/port_bank_q[1]$_DFF_P_/QN to u_bank1/u_sram0/u_ram/wd_in[102]
   PASS func slow hold WNS 7.1 ps, TNS 0.0 ps
   PASS func fast hold WNS 2.6 ps, TNS 0.0 ps

The bank read went from -23.4 to +2.4 ps and the requests from -18.8 to
-2.8 ps; one endpoint misses.

Sign-off of top-17 (``signoff run signoff/bdd_top.toml -j 5``, with the
pending rows of that time):

::

   FAIL  electrical   13 of 14 items passed, 274 s
           fail pending/*: nothing fails under the pending row bdd_top:electrical: remove the row
   OPEN  mutants      1 of 2 items passed, 2375 s
   SIGNOFF FAIL bdd_top (not signed off): 28 passed; failed: electrical; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults

Electrical failed only on its stale pending row, which is now removed: no
pin is over a slew, capacitance or fanout limit. Setup +16.5 ps at SS, hold
+3.2 ps at FF, static IR drop 1.47%, DRC, LVS, clocks, exceptions and
gate-level simulation pass. The release build repeats this layout with the
row removed (``release-1.0.rst``).

Top-18: a buffer beside each channel clock pin (not adopted)
------------------------------------------------------------

Top-18 tried the fix at the cause that ``views-against-flat.rst`` names for
the views' setup error. The tree stage (``flow/bdd_top/clock_tree.tcl``)
put a BUFx24 2 um outside each channel's ``core_clk`` pin, fed from the side
buffer of its pair, in place of the side buffer's two 55 um branches. The
rest of the top (synthesis, placement, channel-14's views) was top-16's, and
the tree, global route, detailed route and ECO were run again on 8 threads
(ECO with the output drivers of top-19 below).

The slew at the channel's first clock buffers (``clkbuf_0_core_clk``,
``delaybuf_1_core_clk``, ``read_clock_delay9``) fell as intended. Read with
``report_slews`` in flat timing at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slew at the channel's first clock buffers (ps, SS)
   * - top-17, routed
     - 84.6 to 138.8
   * - top-18, after the tree, placement estimates
     - 24.9 to 39.3

The pins came 11.4 ps later (251.2 ps at SS in the tree stage's report), and
the register chain grew from seven buffers to eight. Global route had no
overflow, and the ECO routed clean, but its setup rounds read +6.6 and
+1.0 ps and did not reach their 35 ps margin:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS             -2.6         -2.6         20.2          0.0      2      0      0
   route  func   FF            174.8          0.0          0.5          0.0      0      0      0
   eco    func   SS             -6.5         -8.1         20.1          0.0      0      0      0
   eco    func   FF            176.5          0.0          2.5          0.0      0      0      0

Sign-off of top-18 fails slack on the request ``u_channel0/mem_wr_en`` into
``u_bank2/u_sram2`` (``wd_in[57]``, -6.5 ps at SS). The clock report passes
(``core_clk`` insertion 576.5 ps at SS and 389.7 ps at FF, block skew 89.3
and 79.6 ps). Flat timing (``make flat-timing``) fails setup at SS: bank
read -31.0 ps (``u_bank1/u_sram1`` to ``u_channel2/u_ctrl/data_q[32]``),
requests -10.6 ps; hold passes at +6.3 ps (SS) and +2.5 ps (FF), and shift
mode passes.

``make view-compare`` shows what the buffer changed. The request pairs now
agree within 4.2 ps (21.6 to 32.4 ps on top-16), so the clock pin's slew was
that part of the error. The bank read pairs now read 35.7 to 66.6 ps
better in the views. In the worst one, the top's crossbar (an AO221x1)
drives ``u_channel2/mem_rd_data[32]`` over a long wire, and the channel's
first buffer behind the pin sees 237 ps of slew and takes 120.2 ps, where
the view, written from an ideal edge, counts about 25 ps:

::

   17.6  237.0  109.3 1191.7 ^ u_xbar/_3076_/Y (AO221x1_ASAP7_75t_L)
                              u_channel2/mem_rd_data[32] (bdd_channel)
    2.2   30.4  120.2 1311.9 ^ u_channel2/hold5470/Y (BUFx2_ASAP7_75t_R)

The ECO repairs these paths by the views, so it stopped at a view slack of
about +35 ps on reads that flat timing reads at -31 ps. Hold pairs at SS now
differ too (the views read ``ref_data`` into ``u_reduce`` 14 to 19.5 ps
better), since a view gives each output arc its latest delay. The tree
change is therefore not taken into the flow. It needs, in the same run, a
bound on the slew at the channel's data input pins in the top's repairs, so
that every pin of the channel sees the edge that its views assume. The
layout picture is ``pictures/top_run18_final.png``.

Top-19: a buffer beside each far output pin (not adopted)
---------------------------------------------------------

The hand-off check failed on release-1.0 because the top's timing models
gave ``scan_out[13]`` 12.95 ps early: write_timing_model leaves out the wire
between the last cell and an output pin, and ``scan_out[12]`` to
``scan_out[14]`` ended on repeaters 84 to 99 um from their pins (every other
output's driver stands within 2.7 um). Commit 55bd467 gave the ECO a
section that puts a BUFx4f beside each output pin whose driver stands more
than ``BDD_ECO_OUTPUT_DRIVER_UM`` (10 um) away, ahead of the repairs and of
the parasitic estimate (made after it, the new nets stopped repair_design
with EST-0104 on a first try). On top-18's layout ``make handoff`` and
``make handoff-check`` then passed 20 of 20, worst output arc 1.55 ps at SS
(``apb_prdata[0]``), 0.88 ps at FF and 1.11 ps at TT.

Top-19 is top-16's routed database through that ECO on 8 threads, with the
route stage kept (``make -o build/bdd_top/route.odb``, since only an ECO
setting had changed in the routing section). The three buffers went in, and
the setup rounds read the same -2.6 and +9.9 ps as on top-17, but the full
detailed route came out differently:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   eco    func   SS              1.1          0.0         19.2          0.0      0      0      0
   eco    func   FF            177.3          0.0          3.7          0.0      0      0      0

Sign-off of top-19 (``signoff run signoff/bdd_top.toml -j 6``) printed
SIGNOFF OPEN, 29 passed, open: mutants, with setup +1.1 ps at SS and hold
+3.7 ps at FF. Flat timing of top-19 fails the requests at -20.2 ps at SS (top-17:
-2.8 ps), with the bank read at +6.5 ps and hold at +7.2 ps (SS) and +2.8 ps
(FF). ``make view-compare`` reads the request pairs 21.3 to 21.4 ps better
in the views, the clock-pin error that top-18 removed. The clock report
passes (550.6 ps insertion at SS, block skew 93.3 and 71.6 ps).

The three buffers are not the cause: the repairs were the same, and the
ECO's route of every net from the kept guides moves the request paths by
tens of ps from one run to the next, while the ECO keeps a 35 ps margin
against views that are 20 to 30 ps optimistic. Since top-19 is worse than
top-17 in flat timing, the output-driver section was taken out again, so
that ``make`` still builds release-1.0's layout. It belongs in the run that
also bounds the slew at the channel's inputs (top-18).

Top-20: slew-bounded channel inputs with the clock-pin buffers (not adopted)
----------------------------------------------------------------------------

Top-20 is the combined run that top-18 and top-19 called for, made from
commit 0ae996b on 8 threads from the top's global placement, on
channel-14's routed layout:

- The channel views characterize the core_clk inputs that the top drives
  (``mem_rd_data``, ``seq_*`` inputs, ``cand_ready``, 186 pins) at 40 ps of
  input slew at SS (30 at TT, 20 at FF), and each of these pins carries
  ``max_transition : 60`` in the views, which the top's repairs and
  sign-off hold (``flow/write_views.tcl``, channel config, section VIEWS).
  On channel-14 the read data's setup arc moves by 6, 11 and 18 ps at SS
  for 20, 40 and 60 ps of input slew, measured with ``set_input_transition``
  on the routed channel in a probe session.
- The tree of top-18 (a BUFx24 beside each channel clock pin).
- The ECO of top-19 (a BUFx4f beside each output pin whose driver stands
  over 10 um away).

The run also found that the top's stages after the floorplan did not key
on the channel views, although every one of them times through them: a
first start reused the placement of top-16, since the floorplan database
came out the same. Every top stage from global placement to finishing now
keys on the channel's abstract and its three timing views
(``flow/flow.mk``, ``flow/eco.mk``), and the run was started again.

The global placement's repair found 1,973 slew violations and inserted
6,344 buffers (top-16: 1,836 and 5,232). After the tree, flat timing with
placement estimates (``make flat-timing-cts``) read setup +7.2 ps at SS,
bank read +9.7 ps and requests +21.4 ps (top-18 at the same point: -22.1,
-17.3 and +22.0 ps). Global route had no overflow, and detailed route left
no violations. The ECO's rows, views with extraction:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS             -7.4        -11.9         19.8          0.0      0      0      0
   route  func   FF            154.1          0.0          4.0          0.0      0      0      0
   eco    func   SS              3.4          0.0         14.6          0.0      0      0      0
   eco    func   FF            158.8          0.0          4.9          0.0      0      0      0

The ECO's setup rounds read +10.2 and +11.9 ps, it changed 48 cells, and it
put buffers beside ``scan_out[12]`` to ``scan_out[14]``.

What the final layout reads in our own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - top-17 (release-1.0)
     - top-20
   * - flat setup at SS, bank read
     - +2.4 ps
     - +32.0 ps
   * - flat setup at SS, requests
     - -2.8 ps
     - -0.9 ps (``u_channel1`` ``port_en_q`` to ``u_bank2/u_sram2`` ``wd_in[105]``)
   * - flat hold at SS; at FF
     - +7.1 ps; +2.6 ps
     - -6.7 ps; +3.8 ps
   * - view-compare setup pairs over 10 ps (SS)
     - 40 of 40
     - 1 of 40 (the others -7.5 to -4.1 ps)
   * - view-compare hold pairs over 10 ps (SS; FF)
     - 0 of 40; 4 of 40
     - 40 of 40; 39 of 40
   * - ``core_clk`` insertion at SS; block skew at SS and FF
     - 550.4 ps; 94.2 and 72.3 ps
     - 612.2 ps; 131.7 and 121.1 ps
   * - hand-off output arcs
     - 12.95 ps early
     - 1.42 ps (``make handoff-check``, 20 of 20)

The bound did what it was for: the bank read gained 29.6 ps in flat timing,
and the views now agree with flat timing on 39 of the 40 worst setup
paths. Three things keep the run from being taken:

- The clock report fails. The bank 3 select registers in the SRAM row's
  gap are clocked 100 ps after the mean (612.2 ps at SS), behind
  ``clkbuf_leaf_44_core_clk_regs``, 150 um from its branch buffer
  ``clkbuf_3_7_0_core_clk_regs`` (126.5 ps on the routed wire). The tree
  stage found two late branches at placement estimates, but neither copy
  of the branch buffer that it tries brought the leaves 10 ps earlier
  there, so it added none. A probe with the clock report's measurement on
  the tree stage's database, with the tree's M5 wire estimate, reads the
  same registers at 642.3 ps, so the miss was visible before routing. The
  tree was judged by flat timing and the tree stage's mean arrivals only.
- Flat hold at SS fails by 6.7 ps on ``scan_in[12]`` into the scan input of
  ``u_apb/tmpl_data_q[110]`` in functional mode. The input budget counts
  from the register nearest the mean clock arrival. Flat timing takes that
  mean over the channels' registers too, while sign-off and the ECO see the
  top's registers only and read hold +14.6 ps at SS, so the two can count
  from different registers (by reading of the constraint procedure, not
  traced to the register that each picks).
- The hold pairs of view-compare now differ, as on top-18: with the clock
  pin's slew gone, the views' single delay per output arc reads the
  channels' outputs (``ref_data``, ``seq_*``) 16 to 24 ps later than their
  shortest path at SS, which flat timing finds.

Sign-off of top-20 (``signoff run signoff/bdd_top.toml -j 6``, not
recorded) printed SIGNOFF FAIL bdd_top: 27 passed; failed: levels, record;
open: mutants. Setup reads +3.4 ps at SS and hold +4.9 ps at FF, with cell
area 3,687.3 um2. The two failures belong to the run, not the layout:
``record`` compares with release-1.0's recorded figures (cell area
3,481.4 um2, power 198.19 mW, where top-20 reads 121.44 mW), and ``levels``
finds no channel run that judged the channel GDS of this build. The
channel's finishing stage ran again here, because a blank line added at the
end of the channel's routing settings changed that stage's key, and it wrote
the same database (same hash, same netlist) into a GDS with a new header.
``make handoff`` and ``make handoff-check`` on top-20 passed 20 of 20, worst
output arc 1.42 ps at SS (``pk_data[3]``).

The next run needs, besides what top-20 carries, the bank select registers
in the SRAM row's gaps clocked from a buffer near them (the SRAM pair
buffers stand in the same gaps), the clock report run on the tree stage's
database before routing, and a hold margin on the scan input ports that
covers the two analyses' different references. The layout picture is
``pictures/top_run20_final.png``.

Top-21: the SRAM row's registers on buffers of their own (not adopted)
----------------------------------------------------------------------

Top-21 is top-20's placement with a new tree stage (commit 8a150d3), run
on 8 threads from the tree to finishing. Every register in the SRAM row's
gaps (222 on top-20's placement, the bank select registers among them)
leaves the tree builder's leaf and is clocked from a BUFx24 beside it, fed
from the H node of the nearest SRAM pair, with whole buffers ahead of it
that bring it to the top registers' mean (ten buffers over four such
buffers). Registers behind a clock gate keep their clock. The tree stage's
report and a probe with the clock report's measurement at placement
estimates:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - top-20
     - top-21
   * - top registers, mean
     - 512.6 ps
     - 530.6 ps
   * - SRAM clock pins, mean
     - 481.6 ps
     - 489.9 ps
   * - top's own sinks, earliest to latest
     - to 642.3 ps (bank 3 select registers)
     - 499.1 to 572.5 ps

The register chain grew from eight buffers to nine, so the top's registers
now stand 14.3 ps after the channels' registers (top-20: 3.6 ps before).

On the routed database, before the ECO, the clock report passes at SS
(insertion 589.6 ps, block skew 97.2 ps) and fails block skew at FF by
2.1 ps (102.1 ps): the latest sinks are now the crossbar's read select
registers (``u_xbar/g_read[0].g_group[6].select_q``, 589.6 ps at SS and
411.9 ps at FF), against the channels' earliest registers (309.8 ps at
FF). Global route had no
overflow and detailed route left no violations. The later hold of the
top's registers against the channels' took 636 hold buffers at global
route (top-20: 289). The ECO's rows:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS            -12.6        -13.8         18.6          0.0      0      0      0
   route  func   FF            154.1          0.0         -5.9        -62.8      0      0      0
   eco    func   SS              2.2          0.0         19.2          0.0      0      0      0
   eco    func   FF            169.3          0.0          1.1          0.0      0      0      0

The ECO's setup rounds read +2.6 and +6.0 ps; it changed 164 cells and
routed 403 nets again, with the three output drivers of top-20.

After the ECO, the clock report (``make clock-report`` on the final
layout) fails block skew at FF by 0.3 ps (100.3 ps; SS 95.6 ps, insertion
588.4 ps at SS). Flat timing
got worse than on top-20: setup -17.6 ps at SS (TNS -99.3 ps) and hold
-9.1 ps at SS and -13.6 ps at FF (TNS -95.5 ps). The worst paths are not
across a channel's edge, where the bank read reads -1.1 ps, the requests
+35.0 ps and hold through the requests +21.7 ps at FF, so they lie inside
the top and at its ports (not traced further). The top's registers now
stand 14.3 ps after the channels' registers and 18 ps after top-20's. The
ECO, which routes every net again, moved the clock figures by up to
1.8 ps. ``make view-compare``
reads 2 of 40 setup pairs over 10 ps, and 40 of 40 and 35 of 40 hold pairs
at SS and FF, as on top-20. Sign-off was not run on top-21, and neither
were the hand-off views.

The row's own buffers took the SRAM row's registers out of the clock
report's tail, but the nine-buffer chain moved every top register later,
and the next late leaves (the crossbar's read select registers in the
band) came to the end of the skew. Top-21 is not adopted. What it shows is
that the tree needs its late leaves judged at the tree stage with the
clock report's own measurement, and the register chain balanced with
finer steps than one BUFx24. The layout picture is
``pictures/top_run21_final.png``.

Top-22: flat repair by threshold voltage
----------------------------------------

Release-1.0 met setup through the channel views (+16.5 ps at SS) but missed
it in flat timing by 2.8 ps on one request, with the bank read at +2.4 ps,
because the views read the paths across a channel's edge 19 to 37 ps
better than flat timing. The top's repairs had no way to see that. Top-22
adds a stage between the ECO and finishing (commit 891e31c, plan "Paths
across the channel edge") that times the ECO's database flat with the four
routed channels and moves the top's cells on every path under 10 ps at SS
to a faster threshold voltage of the same footprint. It ran on the ECO
database of a rebuild of release-1.0's flow, and the finished netlist
differs from the release build's in the 50 swapped cells alone, so
placement and routing are release-1.0's. The stage, finishing and the
checks below ran on 8 threads. The stage's report:

::

   before shift slow: setup WNS 2468.6 ps, TNS 0.0 ps, hold WNS 7.1 ps
   DONE shift slow: 6 cells under 30 ps of hold slack kept
   before shift fast: setup WNS 2500.9 ps, TNS 0.0 ps, hold WNS 3.2 ps
   DONE shift fast: 838 cells under 30 ps of hold slack kept
   before func fast: setup WNS 189.5 ps, TNS 0.0 ps, hold WNS 2.6 ps
   DONE func fast: 2550 cells under 30 ps of hold slack kept
   before func slow: setup WNS -2.8 ps, TNS -2.8 ps, hold WNS 7.1 ps
   round 1: 16 endpoints under 10 ps, 50 cells swapped
   round 2: 0 endpoints under 10 ps, 0 cells swapped
   after func slow: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 7.1 ps

The 50 cells are buffers and select gates of the crossbar (25) and of the
banks' write-data and read trunks (25); 44 went to SLVT and 6 to LVT. The
path that missed, from channel 2's ``port_bank_q[1]`` to bank 1's
``wd_in[102]``, ran through seven LVT cells of the top, among them an
AO221x2 of 159.7 ps behind a BUFx12f with 99 loads.

``make flat-timing`` on the finished layout (40 passed, 0 failed):

.. list-table::
   :header-rows: 1

   * - Flat timing
     - release-1.0
     - top-22
   * - setup at SS, func
     - -2.8 ps
     - +10.0 ps
   * - bank read at SS
     - +2.4 ps
     - +10.0 ps
   * - requests at SS
     - -2.8 ps
     - +10.5 ps
   * - hold at SS and FF, func
     - +7.1 and +2.6 ps
     - +7.1 and +2.6 ps
   * - hold at SS and FF, shift
     - +7.1 and +3.2 ps
     - +7.1 and +3.2 ps

The clock report passes as on release-1.0 (26 passed; the stage touches no
clock cell), and SLVT is 1,561 of the top's 24,979 cells (6.2%).

Sign-off of top-22 (``signoff run signoff/bdd_top.toml -j 6``) ended as
release-1.0 did, open on mutants alone:

::

   PASS  slack        36 of 36 items passed, 147 s
   PASS  drc          3 of 3 items passed, 2967 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bdd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Setup through the channel views rose from +16.5 to +32.7 ps at SS (the
worst paths before and after were not compared one by one). Hold stayed at
+3.2 ps at FF, and power at 198.19 mW. ``make view-compare`` fails as on
release-1.0 (40 of 40 setup pairs at SS and 4 of 40 hold pairs at FF over
10 ps), because the views are the same: the stage works around their error
and does not remove it. Lane skew was not run again, since no swapped cell
lies on a link path, and neither were the hand-off views.

Top-23: output drivers in the ECO, then the flat repair
-------------------------------------------------------

The hand-off check finds the top's output arcs up to 12.95 ps early in
release-1.0's models, because ``write_timing_model`` leaves out the wire
between an output pin and its driver, and three scan outputs ended on
repeaters 84 to 99 um away. A buffer beside each such pin, made in the ECO
stage, passed the check on top-18 and top-20, but the ECO's full detailed
route that it needs moved the requests by up to 20 ps in flat timing
(top-19), and nothing after the ECO saw that. Top-23 (commit 126e65f) puts
the output drivers back into the ECO, ahead of the flat repair. It ran on
8 threads from release-1.0's routed database through the ECO, the flat
repair and finishing.

The ECO placed the three output drivers, changed 96 cells, routed every
net again from its guides in 44 minutes and left no violation. Its rows,
timed through the channel views:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS              3.2          0.0         19.9          0.0      3      0      0
   route  func   FF            175.0          0.0          2.4          0.0      0      0      0
   eco    func   SS              1.1          0.0         19.2          0.0      0      0      0
   eco    func   FF            177.3          0.0          3.7          0.0      0      0      0

Flat timing of the ECO's database read -20.2 ps at SS (TNS -148.6 ps), as
on top-19. The flat repair took it to its margin in one round:

::

   before func slow: setup WNS -20.2 ps, TNS -148.6 ps, hold WNS 7.2 ps
   round 1: 69 endpoints under 10 ps, 134 cells swapped
   round 2: 0 endpoints under 10 ps, 0 cells swapped
   after func slow: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 7.2 ps

.. list-table::
   :header-rows: 1

   * - Own checks on the final layout
     - release-1.0
     - top-23
   * - flat setup at SS, func (bank read; requests)
     - -2.8 ps (+2.4; -2.8)
     - +10.6 ps (+13.9; +10.6)
   * - flat hold at SS and FF, func
     - +7.1 and +2.6 ps
     - +7.2 and +2.8 ps
   * - ``core_clk`` insertion, SS and FF
     - 550.4 and 373.0 ps
     - 550.6 and 373.2 ps
   * - block skew, SS and FF
     - 94.2 and 72.3 ps
     - 93.3 and 71.6 ps
   * - worst lane at SS and FF
     - -74.2 and -50.5 ps
     - -74.2 and -50.5 ps

``make flat-timing`` passed 40 of 40, the clock report 26 of 26 and the
lane check 9 of 9.

Scan flush traced and shifted all 15 chains of the block (30,220 flops)
and the channel's three, through the new drivers of ``scan_out[12]`` to
``scan_out[14]``, the reset X-check passed 32 of 32, and SLVT
is 1,646 of the top's 24,982 cells (6.6%). The hand-off views
(``make views``, 2 threads) pass their check 20 of 20, with the worst
output arc 1.48 ps at SS, 0.84 ps at FF and 1.06 ps at TT
(``apb_prdata[2]``), against 12.95 ps on release-1.0. ``make
view-compare`` fails as on top-22, since the channel views are unchanged.
The layout picture is ``pictures/top_run23_final.png``, drawn with the
routing, since at this scale a standard cell is under one pixel.

Sign-off of top-23 (``signoff run signoff/bdd_top.toml -j 6``, from a
worktree of commit 126e65f beside the checkout, where the lock has nothing
to compare and reads N/A):

::

   PASS  slack        36 of 36 items passed, 289 s
   PASS  drc          3 of 3 items passed, 2862 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bdd_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

Setup through the channel views is +35.1 ps at SS, hold +3.7 ps at FF,
power 198.20 mW and IR drop 1.47%. Top-23 is adopted: it closes flat timing
and the hand-off check, and it keeps every clock, lane and sign-off figure
of release-1.0. It was not built from an empty build folder: its ECO
started from release-1.0's routed database, which ``make`` rebuilds from
the same inputs, so ``make signoff`` at this flow is expected to give the
same layout, but that has not been run.

To see whether ``make`` repeats top-23, the top was then built again from
synthesis in an empty top build folder from a clone of commit 4bbdca9
(``make channel-final`` and ``make layouts`` on 8 threads), with
release-1.0's channel copied in. The ECO script's new lines made the
channel's ECO stage run again; its database came out byte for byte equal to
release-1.0's, so the channel's finishing stage and GDS were kept. The
top's routed database, written as DEF, equals release-1.0's byte for byte,
and the top's ECO read the same setup rounds as on top-23 (-2.6 ps, then
+9.9 ps at SS). The flat repair chose the same 134 swaps, and the finished
netlist equals top-23's line for line, its SPEF differs in the header's
date and program lines alone, and its GDS has top-23's size and differs in
the header's time stamp. The top's sign-off was not run again on it.
