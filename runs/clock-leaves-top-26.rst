The top with every clock leaf judged for far registers (run top-26)
===================================================================

Top-25 failed the sign-off's clock check at TT: 14 of its 2,771 register
clock pins had more than 60 ps of slew, all behind the APB template
registers' clock gate. The top's clock tree script gives registers more
than 40 um from their leaf buffer a copy of that buffer near them, but it
took as leaves only the buffers that the tree builder names
``clkbuf_leaf_*``. The last buffers of the branches behind clock gates are
named after their level (``clkbuf_4_4__f_u_apb/tile_clk``) and were never
examined. Commit 67b20fb takes as a leaf every buffer that drives a
register's clock pin and gives far registers a copy a group at a time
(plan, "Clock tree"). The channel's read-data branch removed emptied
leaves by the same name; it now removes any clock buffer left without a
load. This record is of the one layout made with that change: the top
again from its clock tree onwards, on channel-16.

What was run
------------

All in the working build (``build`` linked to a cache folder), at eight
threads for the flow and the sign-off command:

- ``make build/bdd_channel/cts.odb``: the channel's clock tree stage again
  with the mended read-data branch. Its database is the same as
  channel-16's, byte for byte (sha256 ``79a66d58...`` both), so no later
  stage of the channel ran again.
- ``make build/bdd_top/cts.odb`` alone, by mistake without
  ``CHANNEL_VIEW_STAGE=final``: it wrote the channel's views from the
  channel's clock tree database and laid the top out to its clock tree on
  them. Those databases were only looked at, not used further.
- ``make layouts THREADS=8`` at commit 67b20fb, 18:21 to 20:27 UTC. It
  wrote the channel's views again from the routed channel (the Liberty
  files and abstract equal, file for file, the hand-off copies of
  channel-16's views) and so ran the top again from its floorplan: the
  same inputs as top-25's but the clock tree script. The floorplan,
  global placement and placement databases came out of the same size as
  top-25's to the byte; they were not compared cell by cell.
- ``signoff run signoff/bdd_channel.toml`` (six threads) and ``signoff run
  signoff/bdd_top.toml --record``, each in its own ``--out``; before the
  top's run, ``signoff run signoff/bdd_top.toml --only clocks``, which
  found the clock check passing and the pending row ``bdd_top:clocks``
  with nothing failing under it, so the row was taken out.
- ``make own-checks THREADS=6`` and ``make views RUN=top-26
  CHANNEL_RUN=channel-16 THREADS=6``. ``make signoff`` as one command was
  not run; its three parts were run as above. No clean-clone release run
  was made.

The test that shows the fault
-----------------------------

The sign-off's own clock check, item ``slew/func/TT``. On top-25 (run
record ``layouts-2.0-mended``)::

   fail slew/func/TT: 74.06 ps (at most 60), u_apb/tmpl_data_q[69]$_DFF_P_/CLK; 14 of 2771 pins over

On top-26::

   pass slew/func/TT: 32.927 ps (at most 60), u_apb/tmpl_data_q[13]$_DFF_P_/CLK; 0 of 2771 pins over
   PASS  clocks       16 of 16 items passed

The worst pin is still a template register behind ``tile_clk``, at 32.9
ps. No simulation shows this fault.

Clock tree stage
----------------

Distance from each leaf buffer to its farthest register, read from the
clock tree databases (``odb``, register and clock-gate sinks, macros
aside):

.. list-table::
   :header-rows: 1

   * - Leaf
     - top-25
     - top-26
   * - ``clkbuf_4_5__f_u_apb/tile_clk``
     - 81.2 um, 7 registers
     - all within 40 um (7 moved to a copy)
   * - ``clkbuf_4_7__f_u_apb/_1938_``
     - 76.5 um
     - within 40 um (5 moved)
   * - ``clkbuf_4_4__f_u_apb/tile_clk``
     - 73.5 um
     - within 40 um (7 moved)
   * - any leaf, to a register
     - 81.2 um
     - 39.9 um

The stage's log on top-26::

   [INFO FLW-0962] Far sinks: 18 of 238 leaves gave their far registers 18 copies of their buffer
   [INFO FLW-0958] Balance at slow: 5 buffers ahead of the registers, 9 ahead of the SRAMs; registers 4.5 ps before the channels' registers, SRAMs 15.9 ps before the registers

Twelve of the 18 leaves are behind the APB gates (``tile_clk`` and
``_1938_``); their copies stand between (140, 248) and (146, 274) um,
among their registers and away from the leaves. The tree stage's mean arrivals at SS are 522.5 ps at
the top's registers, 527.0 ps at the channels' registers and 506.6 ps at
the SRAM clock pins. Two ICG clock pins stay 68 and 73 um from their
buffers (``clkbuf_1_0__f_core_clk``, ``clkbuf_1_1__f_core_clk``); they are
gates, not registers, and the step leaves them.

Global route: no overflow on any layer (M6 17.71% used at most), setup at
SS -86.1 ps after its repair (top-25: -113.3 ps). Detailed route: 0
violations.

The routed ECO stage (``build/bdd_top/eco.rpt``)::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS            -31.1       -299.6         11.3          0.0      1      0      0
   route  func   FF            152.5          0.0          1.3          0.0      0      0      0
   eco    func   SS            -44.8       -199.7          8.9          0.0      0      0      0
   eco    func   FF            139.7          0.0          7.6          0.0      0      0      0

Its three setup rounds left the worst path at -31.1 ps; the full reroute
that follows them (``BDD_ECO_REROUTE_ALL``) took it to -44.8 ps, and no
repair runs after that reroute. The flat repair (``repair.rpt``) swapped
212 cells::

   before func slow: setup WNS -71.1 ps, TNS -1689.5 ps, hold WNS 8.9 ps
   after func slow: setup WNS -71.2 ps, TNS -1584.1 ps, hold WNS 8.9 ps

Sign-off
--------

::

   SIGNOFF PASS bdd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bdd_top (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record
     fail setup/func/SS: -0.044901 ns (at least 0), u_bank3/u_sram0/u_ram/rd_out[3] to u_channel0/mem_rd_data[3]; 21 of 8566 endpoints miss, by 0.1999 ns in all
     fail all: 83.333 % (at least 85), 25 of 30 caught

The channel's run compared its figures with the recorded ones and passed
``record``. The top's run wrote its figures to ``runs/signoff.csv``.

The setup miss at SS grew from -37.6 ps (top-25) to -44.9 ps on one bit,
while the next four endpoints that the report shows are better than
top-25's (-23.0 to -15.8 ps against -32.5 to -29.7 ps) and the total
fell from -0.383 to -0.200 ns. The bank read bits of bank 3 to channel 0,
timed in an OpenSTA session of our own on each top's ``6_final.odb`` and
``6_final.spef`` with the sign-off's SS Liberty files and the func
constraints (it gives the sign-off's -44.90 and -37.57 ps), in ps:

.. list-table::
   :header-rows: 1

   * - ``mem_rd_data`` bit
     - top-25
     - top-26
   * - 3
     - -9.6
     - -44.9
   * - 8
     - -37.6
     - -9.9
   * - 1
     - -16.6
     - -19.0
   * - 0
     - +19.6
     - +47.7

On bit 3 the crossbar's select cell ``u_xbar/_3609_`` (AO221x2) and its
input wire took 135.3 ps on top-26 against 102.6 ps on top-25. The clocks
of the path do not account for it: the SRAM's clock pin comes 6.6 ps
earlier than on top-25 and the channel's clock pin 0.6 ps earlier. The
spread comes from routing the same paths again, which the flow does not
hold to top-25's result.

Against top-25
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-25
     - top-26
   * - clock slew at TT, worst register pin
     - 74.06 ps, 14 pins over 60
     - 32.9 ps, none over
   * - setup at SS, sign-off (estimate)
     - -37.6 ps, 24 endpoints, -0.383 ns
     - -44.9 ps, 21 endpoints, -0.200 ns
   * - hold, sign-off: SS, FF
     - +5.5, +8.0 ps
     - +8.9, +7.6 ps
   * - flat timing at SS: bank read, requests (estimates)
     - -71.0, -12.9 ps
     - -71.2, -14.2 ps
   * - flat timing at FF: setup, hold
     - +118.5, +8.0 ps
     - +121.0, +7.6 ps
   * - hold at the SRAM inputs, SS and FF (against 71 ps)
     - +127.3, +28.3 ps (+106.3, +7.3)
     - +125.9, +32.9 ps (+104.9, +11.9)
   * - ``core_clk`` insertion over the block, SS / FF (limit 595)
     - 580.3 / 392.9 ps
     - 590.1 / 394.4 ps
   * - skew over the block, SS / FF (limit 100); inside a channel (80)
     - 87.1 / 78.0; 55.7 / 51.7 ps
     - 95.1 / 79.8; 55.7 / 51.7 ps
   * - ``rx_clk`` insertion at SS (limit 350)
     - 307.3 ps
     - 307.3 ps
   * - lanes, worst of 40 edges, SS / FF (within 100)
     - -63.5 / -40.4 ps
     - -63.5 / -40.4 ps
   * - slew, capacitance (sign-off electrical)
     - no pin over
     - no pin over; worst slew 299.2 ps at SS (limit 320)
   * - power at the workload (estimate)
     - 161.84 mW
     - 161.88 mW (channels 60.32, SRAMs 91.33, the top's own cells 10.23)
   * - placed cells of the top; cell area
     - 26,502; 3,787.1 um2
     - 26,415; 3,802.1 um2
   * - IR drop (estimate)
     - 1.27%
     - 1.27% VDD, 0.92% VSS
   * - SLVT share of the top's cells
     - 14.1%
     - 14.5% (3,822 of 26,415)
   * - reset X-check; scan flush
     - 32 of 32; 32 passed
     - 32 of 32; 32 passed
   * - mutants; control
     - 25 of 30; 17 of 20
     - 25 of 30 (survivors 3, 9, 24, 28, 29); 17 of 20
   * - view comparison (listed)
     - setup 40 of 40 pairs over 10 ps (21.0 to 35.6); hold 9 of 40 SS, 1 of 40 FF
     - setup 40 of 40 (19.5 to 35.2); hold 6 of 40 SS, 1 of 40 FF
   * - hand-off views
     - 28 of 28; output arcs within 1.10 ps
     - 28 of 28; output arcs within 1.09 ps (SS), 0.75 (FF), 0.85 (TT)

The latest register clocks at SS are the bank 3 enable registers of
``u_sram_clocks`` (about 12 ps later than on top-25). Their leaf and its
driver are the same cells at the same places in both layouts; the long
wire between them was routed again.

Our own checks (``make own-checks``) closed with every step passing but
flat timing and the view comparison, both listed: scan flush, reset
X-check, clock report (26 passed), lane skew (9), utilization and SLVT,
link FIFO and layout facts (widest plain channel 10.368 um, top wires to
M7).

The top as built, with its routing (the flow's final routing picture,
run top-26):

.. image:: pictures/top_run26_final.png
   :width: 480
