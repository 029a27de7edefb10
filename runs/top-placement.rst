Top: placement with the registered channel ports (top-8)
========================================================

Top-8 ran ``make top-place top-check`` at 4 threads (11 min 36 s) on commit
d1f1f01, with the channel views of channel-8 (abstract and one Liberty
file per corner, each written in its own session). Setup and hold come from
a separate OpenSTA session on ``place.odb`` with the functional SDC and
placement parasitics; the channels are timed by their views, so paths
inside them are not in these figures.

::

   worst slack max -308.17
   tns max -85444.83
   worst slack min -6.22

   Startpoint: u_bank3/set_q[0]$_DFFE_PP_
   Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by core_clk)
   151.02  151.02 ^ u_bank3/set_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ... five placement buffers, 634.85 ...
    41.26  743.09 ^ u_bank3/_1351_/Y (NOR2x2_ASAP7_75t_L)
   102.35 1149.77 ^ u_channel0/mem_rd_data[59] (bdd_channel)
          -308.17   slack (VIOLATED)

The channel's write port no longer appears: the top-trial path through
``mem_wr_en`` is gone. The worst paths are now the bank read (review finding
R8): each bank's 2-bit set select register drives the select of 128 data
bits, and the buffer tree for that fanout costs about 480 ps before the
first select gate. The read path itself is the four levels of the plan. The
fix is a copy of the set select (and of each channel's bank select) per
group of about 16 bits, placed in the macro gap, which the plan's gap is
sized for.

The floorplan check passed everything but the band: 1,290 nets cross the
centre cut of the 76.7 um band, against 1,258 allowed at 60% of the M4 and
M6 tracks after the router's derate. The band needs about 2 um more, or
fewer nets across it once the crossbar cells are placed per bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-trial
     - top-8
   * - WNS at SS (ps)
     - -692 (global place)
     - -308 (detailed place)
   * - TNS (ns)
     - -915
     - -85.4
   * - hold at FF (ps)
     - -8.9
     - -6.2
   * - top cells, SLVT
     - 23,440, 0%
     - 25,406, 0%
   * - nets across the band's centre cut (allowed)
     - 1,223 (1,240)
     - 1,290 (1,258)

Not run: flat timing with the channel netlists, global routing and its
overflow map, clock trees.

.. image:: pictures/top_run8_place.png
