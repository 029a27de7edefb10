Integration notes
=================

Gueret-BDD is delivered as one hard block, ``bdd_top``, that sits between
the sensor receive PHY and the host link. It contains four hardened copies
of ``bdd_channel`` and 16 ``fakeram_256x128`` macros. These notes are for
the chip team that places it.

The block is not signed off. Release 1.3 (commit d4c8f02, run release-1.3:
``make signoff`` from a clean clone) signs the channel off (SIGNOFF PASS)
and leaves the top SIGNOFF OPEN on its mutants and on one of its ECO's
goals; see "Open items". The top that ships is release 1.2's with one
functional ECO: bit 35 of the peak record, reserved before, is MORE
(interface, "Peak records"), driven by five new flops and 17 gates in the
top and one output buffer at the ``pk_data[35]`` pin, where a tie cell
held it low before. Pins, outline, placement of every other cell, the
clock tree but for five new sinks, and the four channels are unchanged, as
the sign-off's frozen check shows (run eco-1, which the release repeats).
Each figure below names the run that made it. The figures of the layout
come from release-1.1's layouts, which releases 1.2 and 1.3 repeat (the
same netlists, parasitics and repair swaps, the ECO aside), and a few
earlier runs are quoted where they show the cause of a note.

Outline and pins
----------------

The outline is a rectangle of 440.64 x 308.88 um (release-1.1). The four
channels, 99.792 x 119.88 um each, stand in a row along the south edge,
10.37 um apart, from y = 15.12 um to 135.0 um. The SRAM row lies along the
north edge from y = 218.16 um to 302.16 um, with bank b above channel b,
and the crossbar band fills the space between.

Every signal pin is on M5, 0.024 um wide and 0.192 um deep, on the south or
north edge. VDD and VSS are pins on the M9 straps, which run north to south
over the whole block.

The south edge holds the four links in the receive PHY's order and the peak
port between them. Positions are pin centres from the west edge (release-1.1):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x (um)
   * - A, links 0 and 2
     - ``rx_data0[0]``, ``rx_data2[0]``, ``rx_data0[1]``, ``rx_data2[1]``,
       ``rx_clk0``, ``rx_clk2``, ``rx_frame0``, ``rx_frame2``,
       ``rx_data0[2]``, ``rx_data2[2]``, ``rx_data0[3]``, ``rx_data2[3]``
     - 104.65 to 115.64, about 1 um apart
   * - peak port
     - ``pk_ready``, ``pk_valid``, ``pk_data[0]`` to ``pk_data[63]``
     - 204.73 to 235.93, 0.48 um apart
   * - B, links 1 and 3
     - as group A for links 1 and 3 (``rx_data1[0]``, ``rx_data3[0]``, and
       so on)
     - 324.97 to 335.96, about 1 um apart

Group A is centred on the gap between channels 0 and 1, the peak port on
the gap between channels 1 and 2, and group B on the gap between channels 2
and 3. Links 1 and 2 therefore run past a neighbouring channel inside the
block.

The north edge holds, west to east (release-1.1):

.. list-table::
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 120.30 to 125.10
   * - ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
       ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
     - 126.30 to 218.32
   * - ``core_clk``
     - 220.33 (the centre)
   * - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``, ``scan_en``,
       ``test_mode``
     - 222.30 to 232.00
   * - ``scan_in[0]`` to ``[14]``, then ``scan_out[0]`` to ``[14]``
     - 233.58 to 280.33

The abstract covers M1 to M9 with obstructions over the whole outline, less
a 1.08 um margin at the west and east edges. The block's own signal routing
uses M2 to M7, and M8 and M9 carry its power grid, so the chip routes over
the block on no layer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - chip PLL, north edge
     - 0.943 ns (1.06 GHz)
     - 28.3 ps (3%)
     - 8 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded by the PHY with each link's lanes, south edge
     - 2.5 ns, both edges
     - 75 ps
     - 8 ps
   * - ``pclk``
     - APB, north edge
     - 10 ns
     - 300 ps
     - 8 ps

The PLL may also run ``core_clk`` at any rate down to 450 MHz. Below
957 MHz each link's frames must then start at least 9,800 ``core_clk``
cycles apart (interface, "Core clock range").

Every pair of clocks is asynchronous. In the ``shift`` mode every clock runs
at 10 ns with 300 ps of setup uncertainty. The block was timed with 5% OCV
on cells and nets, early and late. The SRAMs have a typical timing view
only, so every slack of a path that starts or ends at an SRAM is an
estimate. Release 1.3 derated their delays by a flat 10%, which has no
derived basis. The present constraints take them 1.60 late and 0.67 early
and their setup requirement 1.60 late, the bounds of the kit's own flop
clock-to-output spread at SS and FF (plan, "SRAM timing at SS and FF").
Under that derate release 2.0's latest layouts (top-26 on channel-16) miss
setup at SS on the bank reads by 71.2 ps and on the requests by 14.2 ps in
flat timing, and keep +32.9 ps of hold at the SRAM inputs at FF (all
estimates; see "Open items"). The clock and port figures below do not pass
through an SRAM.

Insertion from the block's pin to the register clock pins, SRAM clock pins
and the channels' registers included (release-1.1, extracted, no
derate, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
     - Limit
   * - ``core_clk``
     - 457.4, 512.7, 550.6
     - 301.7, 342.5, 373.2
     - 595 ps, skew 100 ps
   * - ``pclk``
     - 165.7, 173.9, 179.8
     - 102.6, 111.5, 117.7
     -
   * - ``rx_clk0`` to ``rx_clk3``
     - lane table, below
     - lane table, below
     - 350 ps

The ``core_clk`` figures meet their limits (93.3 ps of skew at SS, 71.6 ps
at FF). For balancing the chip's clock we suggest the mean register arrival that the port budgets
count from: 490.3 ps at SS, 381.4 ps at TT and 320.3 ps at FF for
``core_clk``, and 170.1, 130.3 and 109.1 ps for ``pclk`` (release-1.1,
sign-off figures). The chip registers that talk to the peak port and to APB should
be clocked that much after the block's clock pin. The timing models also
carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin,
but for ``core_clk`` these count the channels' clock pins as sinks
(219 to 601 ps at SS, release-1.1), so they understate the spread of the
registers behind them.

The forwarded clocks need matching upstream. Each link's lanes and its
``rx_clk`` must arrive at the block's pins with the data valid from 450 ps
before to 450 ps after every edge, as the requirements state. Inside the
block every lane reaches its capture flop within the 100 ps lane budget,
with 25.8 ps to spare at worst (``rx_data1[0]`` on the falling edge at SS,
release-1.1; the Lane skew table gives all 40). Seen from the
pins, the timing models ask for the data from 24.5 ps before to 76.7 ps
after each edge at SS, and from 8.7 ps before to 52.7 ps after at FF
(release-1.1), so the PHY and the package together may add up to 373 ps of
lane to clock skew on the hold side and 425 ps on the setup side before the
450 ps window is used up.

Port budgets
------------

The budgets of ``pk_*``, ``apb_*`` and the scan ports count from the mean
clock arrival at the block's registers. The lanes count from the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``rx_data*``, ``rx_frame*``
     - ``rx_clkn``, both edges
     - input delay 450 ps min, 800 ps max (valid 450 ps either side of each
       edge)
     - as ``func``
   * - ``pk_valid``, ``pk_data``
     - ``core_clk``
     - output delay 470 ps
     - as ``func``
   * - ``pk_ready``
     - ``core_clk``
     - input delay 425 ps
     - as ``func``
   * - ``apb_*``
     - ``pclk``
     - 4 ns each way
     - as ``func``
   * - ``scan_in`` and ``scan_out`` of ``core_clk`` chains
     - ``core_clk``
     - 190 ps each way (idle)
     - 2 ns each way
   * - ``scan_in`` and ``scan_out`` of ``rx_clk`` chains
     - ``rx_clkn``
     - 500 ps each way, from the pin (idle)
     - 2 ns each way, from the pin
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``pclk``
     - 2 ns each way (idle)
     - 2 ns each way
   * - ``core_rst_n``, ``presetn``, ``rx_rst_n*``
     - none
     - asynchronous, bounded inside by one period of each clock they reach
     - bounded by 10 ns

The hand-off constraints give the same budgets at the block's pins for each
mode and corner. For example, at SS in ``func`` (release-1.1), ``pk_ready``
has an input delay of 454.2 ps min and 951.3 ps max from ``core_clk`` at the
pin, and ``pk_valid`` an output delay of -454.2 ps min and -56.3 ps max.
At FF the same figures are 298.4, 767.3, -298.4 and 127.7 ps.

Resets
------

Every reset is asynchronous at its pin and active low. It asserts and
releases on clock edges, through a two-flop synchronizer in each domain that
it clears. Only ``pk_valid`` and ``apb_pready`` fall without a clock. The
resets may be asserted and released in any order, alone or together, and
each must stay low for its minimum length with the listed clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 8 ``pclk`` cycles (80 ns), which covers 16 ``core_clk`` and 8
       ``rx_clk`` cycles
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - 8 ``rx_clkn`` cycles and 8 ``core_clk`` cycles
   * - ``presetn``
     - 8 ``pclk`` cycles

What each reset clears is in the Gueret-BDD interface specification,
section Resets.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at SS. The channels have followpin rails on M1 and M2 and straps on
M5 and M6, with their supply pins on M6. The top has the same rails and
straps for its own cells and straps on M7 to M9, whose M7 straps land on the
channels' M6 pins. The chip grid feeds the block at the M9 straps.

The static drop limit of 3% per rail is shared, 2% for the top and 1% for
each channel, because the two drops add. Each SRAM is counted at no less
than 4 mW. The drops measured at the sustained workload are estimates,
since the SRAM power comes from its typical-only model:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Limit
     - Run
   * - top
     - 1.47% (10.3 mV)
     - 1.14% (8.0 mV)
     - 2%
     - release-1.1
   * - each channel
     - 0.39% (2.7 mV)
     - 0.29% (2.1 mV)
     - 1%
     - release-1.1

Power at the sustained workload (the testbench's back-to-back patterns, TT,
``func``) is 198.2 mW for the whole block (release-1.1), of which 189.3 mW
is in the macros: the four channels at 19.38 mW each and the 16
SRAMs. This figure is an estimate for the same reason. The first layouts
of release 2.0, with the SRAM clock gates and the clock gates that
synthesis makes, come to 161.1 mW (top-24 on channel-15): 15.03 mW a
channel, 91.3 mW for the SRAMs with the sign-off's 4 mW for each, and
9.6 mW of the top's own cells.

Test
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and every clock at
10 ns (100 MHz). ``test_mode`` opens every clock gate. Both pins are 0 in
functional use. There are 15 chains:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - Chain
     - Clock
     - Flops
   * - ``[3c]``, c = 0 to 3
     - channel c, first ``core_clk`` chain
     - ``core_clk``
     - 3,188 (release-1.1)
   * - ``[3c+1]``
     - channel c, second ``core_clk`` chain
     - ``core_clk``
     - 3,185 (release-1.1)
   * - ``[3c+2]``
     - channel c, link chain, falling-edge flops first
     - ``rx_clkc``
     - 494 (release-1.1)
   * - ``[12]``
     - top, first ``core_clk`` chain
     - ``core_clk``
     - 1,150 (release-1.1)
   * - ``[13]``
     - top, second ``core_clk`` chain
     - ``core_clk``
     - 1,145 (release-1.1)
   * - ``[14]``
     - top, APB chain
     - ``pclk``
     - 457 (release-1.1)

The longest chain takes 31.9 us to load at 10 ns. A shift simulation of all
chains passed on the final netlists of release-1.1.

Clock gates
-----------

Every SRAM macro is clocked through a clock gate of its own
(``u_bankB/u_sramS/u_clock_gate``, ``ICGx8DC_ASAP7_75t_R``) that opens while
the macro's set has a role in the schedule, and synthesis puts clock gates
(``clock_gate_N``, ``ICGx1_ASAP7_75t_R``) in place of load-enable muxes in
the channel's ``u_refine``, ``u_nms``, ``u_agu`` and ``u_ctrl`` and in the
top's ``u_apb``, ``u_reduce`` and ``u_sorter`` (plan, "Clock gates for
power"). Every gate opens with ``scan_en`` or ``test_mode`` at 1. The SRAM
gates and the RTL gates with a reset input (``bdd_clock_gate``) open in
reset. The tile and status gates of ``u_apb`` and the gates that synthesis
makes follow their enable alone.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes, outside
the scan chains and the clock trees. A group is two INVx2, a BUFx4, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1 and two DFFHQNx1,
all RVT, whose inputs (the flops' clocks too) are tied to the group's own
TIELOx1. Instances are ``spareG_1`` to ``spareG_12`` with the tie
``spareG_tie`` on net ``spareG_tie_lo``, and the gates and ties are
dont_touch. The groups stand on a grid over the free core, 4 um or more
from any macro. The places below are the grid points at which the groups
were made, before legalization moved their cells by a few sites (runs
channel-15 and top-24); the flow writes them to ``spares.rpt`` beside each
level's placement.

The channel has 35 groups (455 cells with their ties) and the top 18 (234 cells).

.. list-table::
   :header-rows: 1

   * - Level
     - y (um)
     - x of each group (um)
   * - channel
     - 9.0
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 24.8
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 40.6
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 56.4
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 72.2
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 88.1
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - channel
     - 103.9
     - 9.2, 25.5, 41.8, 58.0, 74.3
   * - top
     - 173.7
     - 28.5, 83.3, 138.1, 247.7, 302.5, 357.3
   * - top
     - 223.0
     - 28.5, 83.3, 138.1, 247.7, 302.5, 357.3
   * - top
     - 272.3
     - 28.5, 83.3, 138.1, 247.7, 302.5, 357.3

Views
-----

``make views`` writes the hand-off set under ``build/handoff/`` from the
routed layouts in the build folder (``VIEWS_BUILD``), with the run named by
``RUN`` (and ``CHANNEL_RUN`` for the channel). ``manifest.tsv`` lists every
file with its level, corner, mode, run, commit and hash.

.. list-table::
   :header-rows: 1

   * - View
     - Files, for LEVEL ``bdd_top`` and ``bdd_channel``
   * - layout
     - ``LEVEL.gds``; the top's contains the channel's layout, placed four
       times
   * - abstract
     - ``LEVEL.lef``: pins, and obstructions by layer
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
   * - netlist
     - ``LEVEL.v``, scan stitched
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
   * - constraints
     - ``LEVEL_func_CORNER.sdc`` and ``LEVEL_shift_CORNER.sdc``
   * - lane table
     - ``bdd_top/lane_skew.rst``, the same table as ``doc/lane_skew.rst``

The corners are the kit's SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
(0.70 V, 25 C). Notes on the views:

- Each timing model is written in a tool session with its corner alone,
  from the functional constraints without a driving cell, because the model
  would otherwise count the driving cell into every arc. The models carry
  no OCV derate, which the chip's timing adds.
- Each arc is characterized at an ideal slew on the input pin, and the
  models' tables have no input-slew index. A slew at a pin makes the paths
  behind it later than the model says. Inside the block the channel views
  read setup across a channel's edge 19.3 to 51.7 ps better than flat
  timing at SS (release-1.1), with 92 to 137 ps of slew at the channel
  clock pins (``runs/views-against-flat.rst``), so the chip should bring
  ``core_clk`` to the block's pin with a register pin's slew, or allow
  that much. Data pins count as well. On run top-18, with the clock pins'
  slew taken away, channel read-data pins with up to 237 ps of slew read
  36 to 67 ps later in flat timing than in the views, so the chip should
  drive the block's inputs with the slew of a short, buffered net.
- The kit has one set of extraction rules, so the three SPEF files of a
  level hold the same extraction. Each is written in its corner's session
  from the routed layout with the kit's rules.
- Yosys names some wires after the function and source line that compute
  them. In the hand-off netlists and SPEF the source file in such a name is
  given from the repository's root (``rtl/channel/bdd_cmul.v``), so the
  names do not depend on the folder that the block was built in. The
  build's own databases keep the absolute path.
- The constraints give each budget at the block's pins for one mode and
  corner: a budget that counts from the registers' mean clock arrival is
  moved by that arrival. They need no file outside the hand-off, and leave
  the block's inner exceptions to the timing model.
- The SRAM cells in ``bdd_top.gds`` are empty, because the kit's
  ``fakeram_256x128`` has an abstract and a typical timing view but no
  layout. The SRAM abstract and model are the kit's and are not delivered.

``make handoff-check`` holds the set to its own consistency: the LEF pins,
the netlist ports and the GDS pin labels of each level name the same pins,
the channel's layout is in the top's GDS, the manifest matches the files,
no name in a netlist or SPEF holds an absolute path, and every setup, hold
and output arc of the top's models lies within 5 ps of the routed top's own
timing at that corner, read from the hand-off netlist and SPEF. ``make handoff-selftest`` shows that the check passes a
clean copy and fails on a missing file, a stale manifest, a missing tool, a
net named after an absolute source path and on single faults in the LEF,
netlist, GDS and Liberty.

Open items
----------

- The block is not signed off. The top's sign-off is open on mutants
  (25 of 30 caught against 26) and on the ECO's goal for rerouted nets
  (109 against 98, release-1.3); the latter is a measure of the ECO's
  size, not a fault in the layout, whose routing, DRC and LVS checks pass.
- Setup at SS through the SRAMs rests on the derate of their typical
  view. With the derate of the present constraints, release 2.0's latest
  layouts (top-26 on channel-16, not yet released) miss it: -44.9 ps at
  the top's sign-off and -71.2 ps in flat timing on the bank reads, -14.2
  ps on the requests (estimates). The bank read closes with those layouts'
  clocks if the macro's real read at SS is at most about 1.28 times its
  typical 218 ps. A chip that uses a macro with a real SS view should time
  these paths with it.
- Release 1.3's ECO moves the worst setup path of the top to
  ``pk_data[57]`` (+32.8 ps at SS, from +35.1 ps on ``pk_data`` in
  release 1.2); the new output ``pk_data[35]`` has +71.9 ps (eco-1).
- The timing models leave out the wire between each output's last cell
  and its pin. Every top output whose driver stood over 10 um from its pin
  now has a buffer beside it, and the output arcs of release-1.1's models
  lie within 1.48 ps of the routed design (release-1.0: up to 12.95 ps
  early at SS on ``scan_out[13]``).
- A model gives one delay for each output arc, the latest. The earliest
  arrival at an output is up to 163.7 ps earlier at SS and 92.6 ps at FF,
  on ``pk_data`` (release-1.1; release-1.0: 166.9 and 96.3 ps), which the
  chip's hold check at the peak port must allow for.
- The asynchronous inputs (``core_rst_n``, ``presetn``, ``rx_rst_n*``)
  appear in the models as setup arcs to their clocks. Inside the block they
  are bounded with ``set_max_delay`` instead, and the chip should treat them
  as asynchronous.
