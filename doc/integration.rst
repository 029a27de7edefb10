Integration notes
=================

Gueret-BDD is delivered as one hard block, ``bdd_top``, that sits between
the sensor receive PHY and the host link. It contains four hardened copies
of ``bdd_channel`` and 16 ``fakeram_256x128`` macros. These notes are for
the chip team that places it.

Views
-----

``make views`` builds, from a clean checkout, the hand-off set under
``build/handoff/bdd_top/`` and ``build/handoff/bdd_channel/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``bdd_top.gds`` (the channels merged in), ``bdd_channel.gds``
   * - abstract
     - ``bdd_top.lef``, ``bdd_channel.lef``
   * - timing
     - ``bdd_top_slow.lib``, ``bdd_top_fast.lib``, ``bdd_top_typ.lib`` and
       the channel's, each written in a tool session of its own
   * - netlist
     - ``bdd_top.v``, ``bdd_channel.v`` (scan stitched)
   * - parasitics
     - ``bdd_top.spef``, ``bdd_channel.spef`` (one extraction serves SS and
       FF, since the kit has one set of RC rules)
   * - constraints
     - ``bdd_top.func.sdc``, ``bdd_top.shift.sdc`` and the channel's
   * - lane table
     - ``lane_skew_slow.txt``, ``lane_skew_fast.txt``: each lane's data
       arrival against its clock at the capture flop

The constraints source the sign-off command's ``sdc.tcl`` for the port
budgets that count from the registers' mean clock arrival
(``at_mean_arrival``).

The SRAM views are the kit's and are not delivered. Figures that rest on
the SRAM's typical-only timing view are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion at most
   * - ``core_clk``
     - chip PLL, north edge
     - 0.943 ns
     - 595 ps to every sink, SRAM clock pins included
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded by the PHY with the lanes, south edge
     - 2.5 ns
     - 350 ps
   * - ``pclk``
     - APB, north edge
     - 10 ns
     -

Every pair of clocks is asynchronous, and the block times no path between
them except through the bounded crossings that its SDC lists. Every reset is
asynchronous at the pin and synchronized inside. The clocks that a reset
clears must run for its minimum length (``doc/interface.rst``, Resets).
``pk_valid`` and ``apb_pready`` fall at once when their reset asserts, even
with the clock stopped.

Pins
----

The south edge carries the four links and the peak port in the PHY's bump
order, west to east: links 0 and 2 interleaved, the peak port, links 1 and
3 interleaved. APB, ``core_clk``, ``pclk``, the resets and scan enter from
the north. Signals use M2 to M7; nothing of the block's own routing lies
above M7 except the power grid.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the pin
   * - ``rx_data*``, ``rx_frame*``
     - valid 450 ps before to 450 ps after each edge of their ``rx_clk``
   * - ``pk_valid``, ``pk_data``
     - 470 ps output delay from ``core_clk``
   * - ``pk_ready``
     - 425 ps input delay to ``core_clk``
   * - ``apb_*``
     - 4 ns each way from ``pclk``

The link lanes reach their capture flops within 100 ps of their clock at SS
and FF; the delivered lane table gives each lane's figure.

Power
-----

The block has one supply, ``VDD``/``VSS`` at 0.7 V nominal. The top grid
ends in M9 straps, which the chip grid feeds from above; the drop limit of
3% per rail is shared 2% for the top and 1% for each channel, counting
4 mW for each SRAM.

Test
----

Scan runs at 10 ns with ``scan_en`` and ``test_mode`` at 1. There are 15
chains on ``scan_in[14:0]`` and ``scan_out[14:0]``: three in each channel
(two on ``core_clk``, one on ``rx_clk`` with its falling-edge flops first)
and three at the top (two on ``core_clk``, one on ``pclk``). The ``shift``
constraints time them. ``test_mode`` opens every clock gate.
