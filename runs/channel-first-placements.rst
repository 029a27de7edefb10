Channel: first placements at 943 ps
===================================

Runs channel-1 to channel-7 took ``bdd_channel`` from synthesis through
detailed placement at full size, with scan flops swapped and stitched and
the clock gates in place. Each run was made with ``make channel-place`` (or
``channel-global-place``) at 8 threads; figures are from the flow's own
reports at the slow corner with ideal clocks.

Channel-1 stopped in the CI checks with 2,846 unconnected supply pins: the
scan swap replaced cells after the grid had been connected. We added a
``global_connect`` after stitching. Channel-2 then failed the floorplan
check because the link capture flops sat 42 um from their pins. A fence
region for the capture unit (channel-3) raised the wire length from 133 M to
182 M and stopped detailed placement (DPL-0033), so channel-4 fixed the
capture flops on the rows above their pins instead, at most 2.1 um away.

Channel-4 used SLVT in synthesis and came to 33.4% SLVT cells, over the
28% limit. Channel-6 allowed only LVT and RVT and lost 170 ps. Channel-7
keeps SLVT out of synthesis and lets only the repairs use it: SLVT is 0.0%
of the synthesized cells.

::

   Startpoint: seq_peak_col_up (input port clocked by core_clk)
   Endpoint: u_refine/ref_data_q[8]$_SDFFCE_PP0N_
     300.00  300.00 v input external delay
   ...
           -196.80   slack (VIOLATED)

   seq_cap_en (in) -> u_link/u_tile_writer -> u_ctrl -> mem_wr_en (out)   -289 to -323 ps
   u_ctrl/hold_q QN 125-144 ps + 4-5 placement buffers -> u_nms/...

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Outcome
   * - channel-4
     - capture flops fixed above their pins
     - -319
     - -12.4
     - CI checks pass; SLVT 33.4%
   * - channel-5
     - ``scan_en`` left free in the flow
     - -358
     - -25.1
     - ``scan_en`` load from 8.1 pF to 1.5 fF
   * - channel-6
     - LVT and RVT only
     - -490
     - -63.7
     - SLVT 0%, timing worse
   * - channel-7
     - SLVT in repairs only
     - -422
     - -23.3
     - 237 failing endpoints, SLVT 0.0%, utilization 56.0%

The misses are structural. ``mem_wr_*`` leave the channel through a mux
after the port register, ``seq_*`` inputs feed up to 16 levels in
``bdd_refine``, and the hold register drives about 3,000 enables. These are
RTL changes, not flow settings, and they are the next step. Not run: clock
tree, routing, shift-mode timing in the flow.

.. image:: pictures/channel_run7_place.png

The outline is 99.792 x 116.91 um: the width is the bank pitch and the
height follows from 6,485 um2 of scanned cells at 58%. The channel is 1.8
times its estimated cell count (46,774 cells against 26,000), mostly in the
two butterflies (18,582) and the AGU (4,933), so it is taller than the
plan's 64 um.
