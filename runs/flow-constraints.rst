Flow constraints after the scan swap, and the channel's views (channel-9, channel-10, top-9 to top-11)
=====================================================================================================

Every placed figure of channel-1 to channel-8 and of the top runs came from
a separate OpenSTA session that read the SDC afresh. The flow itself had
timed no register path since the floorplan. ``flow/scan_swap.tcl``
destroys every flop and creates its scan twin, and OpenSTA then drops the
destroyed pins from each exception's ``-to`` list. The constraints that the
floorplan stage wrote, and that every later stage reads, held:

::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {core_clk}] 2500.0000
   set_max_delay -ignore_clock_latency\
       -from [get_clocks {rx_clk}] 943.0000
   set_false_path -hold\
       -from [get_clocks {core_clk}]

So every core_clk path had a 2.5 ns bound and no hold check: placement's
timing mode, the placement repairs and the repairs after the tree all
worked blind. The shake-down of the clock tree stage on channel-8's
placement showed it: the flow's repair found two failing endpoints (both on
``scan_out[2]``) where our own session found WNS -203 ps and hold -47 ps.

``flow/reload_sdc.tcl`` now removes the exceptions from every clock and
input port after the swap and reads the SDC again. ``flow/ci_checks.tcl``
fails on an exception from a clock without ``-to`` or ``-through`` in the
flow's written constraints; it was seen to fail on the old
``2_floorplan.sdc`` (five widened exceptions) and to pass on the new one.

Channel-9 and channel-10
------------------------

Channel-9 ran the committed RTL (d1f1f01 in the channel, unchanged since)
with the fix, 8 threads, from the floorplan. The placed channel now meets
943 ps with no RTL change, where channel-8 had measured -165 ps:

::

   worst slack max 53.73
   tns max 0.00

After the tree the flow's repair found no setup miss and mended 2,884 hold
endpoints (3,638 buffers, +5.4% area, mostly scan shift paths, since the
flow leaves scan_en free). Global route had no overflow (M2 45%, M3 43%,
M4 12%), and its repair left WNS at +0.09 ps against a zero margin.

Our clock report on channel-9's tree read core_clk skew of 87.2 ps at SS
inside the channel (limit 80), and the lane skew table read the lanes
186 to 206 ps ahead of rx_clk at their capture flops (limit 100). Two
changes followed, judged on trial trees of the same placement:

- ``flow/pre_cts.tcl`` sizes the trees against M5 clock wires
  (``set_wire_rc -clock -layer M5``), where the platform's estimate is
  M1-like. Skew fell to 71.6 ps at SS and 76.5 ps at FF.
- A capture branch built before the tree was balanced like any sink (the
  tree builder hung the branch buffer on a leaf at 212 ps). The branch is
  now built after the tree (``flow/bdd_channel/capture_clock.tcl``): the
  ten capture flops move to one BUFx6f fed from the rx_clk pin's own net.

Channel-10 is channel-9's placement with both changes. Its tree:

.. list-table::
   :header-rows: 1

   * - Figure (channel-10, after the tree)
     - SS
     - FF
     - Limit
   * - core_clk insertion (ps)
     - 333.5
     - 236.3
     - 595
   * - core_clk skew inside the channel (ps)
     - 71.6
     - 76.5
     - 80
   * - rx_clk insertion (ps)
     - 244.0
     - 160.9
     - 350
   * - worst lane against rx_clk at its capture flop (ps)
     - -28.4
     - -12.4
     - 100

Global route again had no overflow and its repair left +11.0 ps.

The top and the channel's timing view
-------------------------------------

Top-9 (the committed top RTL with the fix) placed at -59 ps and top-10
(with the copied selects and the ring queue, d374837) at +8.8 ps, both on
the channel's timing views. A flat session of the two placed levels (both
netlists, placement parasitics as SPEF, ideal clocks) then read -286 ps:
the channels' own FIFO crossings had no bounds in the top's SDC, and once
those were set aside the write port into the SRAMs read -123 ps where the
top's session read +2,954 ps on the same path:

::

   0.00    0.00 ^ u_channel0/core_clk (bdd_channel)
   -2945.77 -2945.77 v u_channel0/mem_wr_bank[1] (bdd_channel)
   ...
   26.28 -2089.71 ^ u_bank0/u_sram0/u_ram/wd_in[98] (fakeram_256x128)

The views were written from the placed channel, whose clock was still one
unbuffered net of 6,000 sinks (3.09 ns at SS with placement parasitics).
The model gives every output arc less that insertion and states it as the
clock pin's ``max_clock_tree_path``, which a top adds only once its clocks
are propagated. With ideal clocks the top saw every channel output 2.9 ns
early, so top-8 to top-10 say nothing about the paths out of the channels.
The views now come from the channel after its tree, with propagated clocks
(``flow/write_views.tcl``), and the flat session bounds the channels' FIFO
crossings (``BDD_FLAT`` in the top SDCs). Top-11 is top-10's RTL on
channel-10's views.

Top-11 on the channel's tree views placed at -40.5 ps (TNS -1.60 ns) in the
top's own session, on the bank read into channels 0 and 3 and the copied
set selects. ``make flat-timing-placed`` then timed both placed levels flat
(review finding R8), func mode with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure (flat, placed)
     - SS
     - FF
   * - setup WNS, all paths (ps)
     - -29.7
     - +235.5
   * - bank read, SRAM to the channel's port register (ps)
     - -29.7
     - +242.9
   * - requests, channel port to SRAM pins and select copies (ps)
     - -0.7
     - +332.2
   * - hold WNS (ps)
     - +16.7
     - -14.1 (SRAM inputs, before hold repair)

The same session flagged 22,898 leaf cells without a Liberty cell: the
placed netlists still held the tap and boundary cells. The export now
leaves physical-only cells out, as the final netlists do. Shift mode met
setup and hold at both corners.
