Release 2.0's first layouts (runs channel-15 and top-24)
========================================================

These are the first layouts of the power recovery: both levels built from
the RTL of release 2.0's freeze, the channel first and the top on its
routed views, in the working build (``make channel-final``, then ``make
layouts``, eight threads). The release run itself, from a clean clone, is
still to come. The changes are those of run power-1.3 and the plan's
"Clock gates for power" and "Spare cells".

What was run
------------

- channel-15 at commit fbdcd97 with two changes to the routed database's
  repair stage (``flow/eco.tcl``, below): synthesis, floorplan, placement,
  tree, global and detailed route, ECO, finishing and views; then the
  channel's sign-off (``signoff run signoff/bdd_channel.toml``).
- top-24 on channel-15's views, with the SRAM gates' enable registers
  moved beside the gates through the inverter that the scan flop's QN needs
  (``flow/bdd_top/pre_cts.tcl``); then the top's sign-off and our own
  checks.

Channel
-------

Synthesis gives 31 gates for 2,475 flops in the four units (NMS 10 for
857, refinement 12 for 1,030, AGU 6 for 398, control 3 for 190); 455
enable flops keep their muxes, among them the 128 read-data port
registers. The channel's clock power falls from 6.97 to 5.11 mW and its
registers' from 7.51 to 5.08 mW.

.. list-table::
   :header-rows: 1

   * - Figure (channel sign-off)
     - release 1.3
     - channel-15
   * - synthesized cells
     - 48,062
     - 44,148
   * - placed cells
     - 50,084
     - 48,328 (455 spare cells among them)
   * - cell area (um2)
     - 7,002.6
     - 6,819.0
   * - outline (um)
     - 99.792 x 119.88
     - 99.792 x 112.86
   * - power at the workload (mW)
     - 19.376
     - 15.029
   * - setup at SS, hold (ps)
     - +55.4, +4.9
     - +54.0, +5.0
   * - IR drop
     - 0.39%
     - 0.24%
   * - hold buffers
     - 3,751 (tree stage)
     - 4,541 (tree stage)

The channel's sign-off passes 26 checks, with the goals for cells, cell
area and power among them. It fails on slew and on its record, which
holds release 1.3's figures until the release run records again:

::

   fail slew/func/SS: 3 pins over; worst u_refine/_09590_/A2 0.3213 ns (at most 0.32)
   fail slew/func/FF: 17 pins over; worst u_refine/_09590_/A2 0.3429 ns (at most 0.32)

The pins are loads of one net in ``u_refine``, a placement buffer
(BUFx10) driving 71 OAI21 inputs. The flow's estimates never saw it over
the limit: repair_design at placement, at global route and on the routed
database with the extraction read in each counted the net as repaired and
changed nothing. A buffer split off the far half of its loads on the
routed database was legalized against a flop whose scan pin then had no
access point (DRT-1231), so the repair stage now moves such a driver to a
faster threshold voltage of the same footprint instead (``SLEW SWAPS``),
which took the SS count from 11 to 3 pins and FF from 18 to 17. A slew
margin of 20% at placement, tried in a clone up to global route, left the
net as it was. The fix must come at placement, by splitting the net before
it is routed.

The read-data port registers were gated by synthesis in the first build,
and the read-data branch then moved their clock pins off the gate, so that
they would have loaded in every cycle. They now keep their muxes, and the
branch stops (FLW-957) on a register clocked through a gate; it stopped so
on the first build's placed database.

.. image:: pictures/channel_run15_units.png
   :alt: channel-15 by unit

Top
---

The top's synthesis gives 18,051 cells (release 1.3: 19,560), with 20
gates for 743 flops in ``u_apb``, ``u_reduce`` and ``u_sorter``. The
outline follows the smaller channel: 440.64 x 298.08 um (131,346 um2,
release 1.3: 440.64 x 308.88 um, 136,105 um2), with a band of 77.76 um
by its cut count, and global route had no overflow on any layer.

The tree stage put 5 buffers ahead of the top's registers and 9 ahead of
the SRAM H, which brought the macro clock pins behind their gates to
16.0 ps ahead of the top's registers at SS (release 1.3: 36.8 ps, its
chain shared with the registers). The channel's own insertion is later
than release 1.3's, since its gated branches add a level:

::

   slow     channel clock pins            238.0
   slow     channel registers             526.5
   slow     top registers                 522.6
   slow     SRAM clock pins               506.6

Power at the workload, from the top's sign-off (``power_mw``, TT,
``func``, the bench's ``workload`` run as in release 1.3):

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - release 1.3
     - top-24
   * - four channels
     - 77.50
     - 60.12
   * - SRAM Liberty power
     - 45.71
     - 27.33
   * - SRAM floor of the sign-off, 16 x 4 mW
     - 64.00
     - 64.00
   * - the top's own cells
     - 11.00
     - 9.61
   * - block
     - 198.21
     - 161.06

The block is 37.2 mW (18.7%) under release 1.3 and 16.9 mW under the
target of 178 mW. Run power-1.3 expected about 28 mW: the channels gave
17.4 mW against 8.7 mW, because their clock trees shrank with the gated
branches as well as the registers' clock pins. The SRAMs gave 18.4 mW
against 19 mW. The macro of set 1 stays open in most of the run (2.84 mW
in each bank), since it is the capture set before the first pattern, and
the template macros are open for the halted template load (1.28 mW each).
A routed-database estimate of the same figure, before the repair and
finishing stages, gave 161.05 mW.

Timing and checks of the top:

.. list-table::
   :header-rows: 1

   * - Check
     - top-24
   * - sign-off slack, both modes, SS to FF
     - passes (36 of 36)
   * - flat timing (``make flat-timing``)
     - 40 of 40: setup +5.9 ps at SS (bank read +12.5, requests +5.9), hold +1.8 ps
   * - flat repair
     - 167 cells to a faster threshold voltage (release 1.3: 134)
   * - lane skew (``make lane-skew``)
     - 9 of 9, worst lane edge -84.6 ps at SS (release 1.3: -74.2 ps); the integration notes' lane table stays release 1.3's
   * - scan flush (``make scan-flush``)
     - 32 of 32
   * - ``core_clk`` insertion at SS
     - 592.3 ps (limit 595)
   * - ``core_clk`` skew over the block, SS and FF
     - 109.5 ps and 89.9 ps (limit 100): fails at SS
   * - ``core_clk`` skew inside a channel, SS and FF
     - 63.7 ps and 61.0 ps (limit 80)
   * - ``rx_clk`` insertion at SS
     - 312.4 ps at most (limit 350)
   * - reset X-check (``make reset-xcheck``)
     - 27 of 32: fails
   * - slew at SS (sign-off electrical)
     - 1 pin at 0.3226 ns (limit 0.32): fails
   * - clock slew at TT (sign-off clocks)
     - 2 of 2,771 pins at 60.9 ps (limit 60), ``u_apb``: fails

The top's sign-off passes 25 checks, slack (setup +26.5 ps at SS, hold
+5.0 ps), power, IR drop (1.27%), DRC, LVS, routing, gate-level runs and
its goals for power and die area among them, and fails on clock slew,
slew, levels (the channel's run is FAIL) and its record. Mutants stay open
at 25 of 30.

::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.875 ps (at most 60), u_apb/xfer_data_q[98]$_DFFE_PP_/CLK; 2 of 2771 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place13954/Y 0.3226 ns (at most 0.32)
   SIGNOFF FAIL bdd_top (not signed off): 25 passed; failed: clocks, electrical, levels, record; open: mutants


The reset X-check found ``scan_out`` bits 1, 4, 7 and 10 unknown after
every reset: the second ``core_clk`` chain of each channel ended on
``u_nms/window_row[1]``, a flop whose reset waits for its enable
(``$_SDFFCE_``) and which sits behind a gate that synthesis made, closed
in reset. The stitcher now ends a chain only on a flop whose reset wins
over its enable and which is not behind such a gate; at global placement
in a clone it ended that chain on ``u_nms/slot_valid[1]`` instead. The
block's skew grew with the channel's insertion: the SRAM pins, the
block's earliest sinks, came 16 ps ahead of the top's registers, while
the block's latest sinks reach 592.3 ps, 41 ps later than release 1.3's
551.4 ps. The
clock slew misses are at two ``u_apb`` flops behind one of its new gates.

.. image:: pictures/top_run24_final.png
   :alt: top-24, placed cells, with the 16 SRAM gates (north ends of the macros) and the spare groups ringed

What failed or went unchecked
-----------------------------

- The channel's slew, above, fails at sign-off.
- The spare groups of these runs stand on a grid whose stride left out
  the channel's easternmost column of points, and at the top they stand
  in three rows over the band and the SRAM row's gaps (y 174 to 272 um),
  none beside the channel row. ``flow/spares.tcl``
  now spreads the groups by farthest points over the free core; it was run
  on the channel's and the top's databases alone, not through a layout.
- No release run, record or hand-off views were made on these layouts.
