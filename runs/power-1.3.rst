Power of release 1.3 (run power-1.3, on release 1.3's sign-off power run)
==========================================================================

Release 1.3's ECO top signs off at 198.2 mW, at TT in the functional mode
on the bench's ``workload`` test (``power_mw`` of the top's sign-off
report). The customer's target is at most 178 mW, 10% below. This run
splits the figure by class, unit and clock tree, counts the SRAM accesses
of each sequencer phase and the load shares of the registers, and lists
the changes that would bring the block under the target.

What was run
------------

Nothing was rebuilt. Everything is read from release 1.3's build (commit
d4c8f02): the sign-off's power folders of the top and of the channel, with
their activity, layout, SPEF, port loads and Liberty list.

* ``scripts/power_report/power_run.tcl`` runs OpenROAD power at each level
  with the libraries, database and parasitics that the sign-off's own power
  script names, once with the sign-off's activity and once with only the
  clock nets keeping theirs (every other pin at density 0, duty kept).
  Clock nets are traced in the final netlist from the clock ports through
  buffers, inverters and ICGs.
* ``tests/power_probe/run.sh`` builds the bench with a second top module
  (``power_probe``) that counts ``sram_ce`` and ``sram_we`` of ``u_xbar``
  in every core cycle, by the sequencer's ``state`` and ``op``, and dumps
  the counts at each ``release_q``. It runs ``+test=workload`` with seed 1,
  the seed of the sign-off's activity run, and repeats its pattern spacing
  of 28,342 cycles and its ``BENCH PASS``.
* ``scripts/power_report/power_report.py`` makes the tables from the runs
  above, the final netlists, the TT Liberty and the activity files.
  The target ``power-report`` (``scripts/power_report/power_report.mk``)
  runs the three in order, in under ten minutes with four single-thread
  OpenROAD sessions side by side. On release 1.3's build it is ``make
  power-report POWER_SIGNOFF=BUILD/signoff POWER_TOP=BUILD/signoff/bdd_top_eco1``.

The rerun with the sign-off's activity repeats the sign-off's instance
tables exactly: 56.703 mW for the top's cells and 19.376 mW for the channel.

How the headline is made up
---------------------------

The top's power run is not flat. The four channels are hard macros, without
power in the top's table, and the sign-off adds the channel's own power run
for each of them. It also adds ``power.macro_mw`` (4 mW for each
``fakeram_256x128``, from the top's locked limits) to the Liberty power of
every SRAM, rather than taking the larger of the two.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Source
   * - top cells, SRAM Liberty power included
     - 56.703
     - top's sign-off instance table
   * - SRAM floor, 16 x 4 mW
     - 64.000
     - top's locked limits, ``[power]``
   * - channels, 4 x 19.376 mW
     - 77.504
     - channel's sign-off ``power_mw``
   * - total
     - 198.207
     - top's ``power_mw`` is 198.207

The 64 mW floor is a third of the headline and no design change moves it.
The target of 178.4 mW therefore asks for 19.8 mW from the other 134.2 mW.
Each milliwatt saved in the channel counts four times.

Power by class
--------------

Clock network is the clock buffers, inverters, CTS load cells and ICGs,
with the switching of the nets that they drive. Register clock pins is the
flops' power in the clock-only run, and register internal and data is the
rest of the flops' internal and switching power.

==========================  ========  ============  ==========  =====
Class                       Top (mW)  Channel (mW)  Block (mW)  Share
==========================  ========  ============  ==========  =====
clock network               3.367     6.962         31.214      15.7%
register clock pins         1.653     5.843         25.027      12.6%
register internal and data  0.057     1.647         6.645       3.4%
combinational               3.802     4.887         23.351      11.8%
SRAM macros (Liberty)       45.707    0             45.707      23.1%
leakage                     2.117     0.036         2.262       1.1%
SRAM floor of the sign-off  ..        ..            64.000      32.3%
total                       56.703    19.376        198.207     100%
==========================  ========  ============  ==========  =====

The block column counts the channel four times. The sign-off's own clock
group comes out at 3.370 mW (top) and 6.968 mW (channel), close to ours.

SRAM macros
-----------

The macro Liberty charges 1.345 pJ on every ``clk`` edge, rise and fall,
whatever ``ce_in`` is, and 0.013 pJ on the other pins. Every macro's
``clk`` has 2.121e9 transitions per second in the activity, so its clock
pin costs 2.853 mW. The clock-only run gives the same 2.853 mW for every
macro, against 2.853 to 2.854 mW of internal power in the full run.

==============  =========  =============  =========  ========
Macros          clk pin    other pins     switching  leakage
==============  =========  =============  =========  ========
each of the 16  2.853 mW   0 to 0.001 mW  1 to 8 uW  0.129 mW
all 16          45.642 mW  0.018 mW       0.048 mW   2.062 mW
==============  =========  =============  =========  ========

The macro power is thus the clock pin, 23% of the block, in every macro
alike: a template macro read in 1% of the cycles costs the same as a frame
macro read in 24%.

Units
-----

Units are the first level of the flat instance names. Clock cells are left
out here and shown under clock trees. Power is internal, switching and
leakage; the clock-pin column is the part of it from the clock-only run.
Load share and Q change share are explained below.

One channel (the channel's own run, counted four times by the sign-off):

==========================  =====  =====  ======  ==========  =====  ========
Unit                        Cells  Flops  mW      Clock pins  Load   Q change
==========================  =====  =====  ======  ==========  =====  ========
g_butterfly[1].u_butterfly  8631   1036   2.767   0.763       58.7%  18.6%
g_butterfly[0].u_butterfly  8634   1044   2.706   0.769       58.7%  18.3%
u_refine                    7922   1076   2.079   1.337       25.0%  4.6%
u_ctrl                      3010   630    1.334   0.786       70.6%  15.8%
u_nms                       5043   895    1.143   1.116       20.6%  0.3%
u_agu                       4486   427    1.096   0.531       54.7%  14.6%
u_link                      3601   1093   0.649   0.532       35.3%  4.4%
own glue                    4726   0      0.584   0           ..     ..
u_hybrid                    3211   666    0.049   0.011       1.4%   0.3%
all                         49264  6867   12.408  5.843       40.0%  9.4%
four channels               ..     ..     49.632  23.372      ..     ..
==========================  =====  =====  ======  ==========  =====  ========

The channel's clock network (6.962 mW), macros (none) and leakage of the
clock cells are not in the rows. The butterflies and ``u_hybrid`` already
run on ICGs (``u_clock_gate``), which is why their load shares are those of
their gated clocks.

The top's own units:

===================  =====  =====  =====  ==========  =====  ========
Unit                 Cells  Flops  mW     Clock pins  Load   Q change
===================  =====  =====  =====  ==========  =====  ========
u_xbar               4528   128    2.036  0.162       25.4%  6.8%
u_sequencer          2757   554    0.760  0.710       59.6%  1.7%
own glue             3148   8      0.704  0.011       100%   0.0%
u_bank0..3           3517   128    1.413  0.164       79.0%  0.6%
u_peak_out           1178   268    0.342  0.340       2.0%   0.0%
u_apb                3105   727    0.156  0.126       35.3%  1.2%
u_sorter             4736   586    0.123  0.119       15.4%  0.0%
u_reduce             1625   354    0.026  0.019       1.9%   0.2%
reset synchronizers  8      4      0.003  0.003       100%   0.0%
all                  24602  2757   5.563  1.653       30.3%  1.0%
===================  =====  =====  =====  ==========  =====  ========

``u_sequencer`` contains ``u_frame_groups``. ``u_xbar`` is mostly the
switching of the write and address buses toward the macros.

Clock trees
-----------

The cells' power is internal, switching (their nets included) and leakage.
The block column adds the sinks' clock pins and counts the channel four
times.

===============================  =====  ====  =====  =====  =========  ======
Tree                             Cells  ICGs  Cells  Flops  Sink pins  Block
===============================  =====  ====  =====  =====  =========  ======
top core_clk trunk               14     0     0.335  0      0          0.335
top core_clk delay chains        9      0     0.135  0      0          0.135
top core_clk SRAM H              16     0     0.481  0      45.642     46.123
top core_clk register tree       178    0     2.300  1242   1.589      3.889
top core_clk gated branches      139    4     0.045  1058   0.009      0.054
top pclk                         44     0     0.055  457    0.055      0.110
top rx_clk0 to rx_clk3           2      0     0.019  0      0          0.019
channel core_clk                 409    0     4.963  3307   4.132      36.382
channel core_clk gated branches  344    4     1.793  3066   1.568      13.447
channel rx_clk                   38     0     0.169  201    0.095      1.056
channel rx_clk gated branches    29     1     0.043  288    0.045      0.352
===============================  =====  ====  =====  =====  =========  ======

All figures in mW. The SRAM H's sink pins are the 16 macro clock pins.

SRAM accesses by phase
----------------------

Cycles of one pattern with ``ce_in`` high, from the probe, as the mean of
patterns 2 to 5 (from one ``release_q`` to the next). A pattern takes
28,347 cycles here, 20,000 of them in refinement. The whole run has
231,696 core cycles, of which 88,305 come before the first pattern is
released (reset, template load, first frame group), so the run's
averages, which the sign-off's power stands for, are lower than a
pattern's. The last two columns give the share of cycles with an access in
a pattern and over the whole run.

=======  ===========  ==============  ===============  ============  ===========  ==============  ===  ======  =====  =======  =====
Macros   Forward row  Forward column  Hybrid multiply  Hybrid scale  Inverse row  Inverse column  NMS  Refine  All    Pattern  Run
=======  ===========  ==============  ===============  ============  ===========  ==============  ===  ======  =====  =======  =====
cycles   1660         1674            543              550           1733         1760            450  19974   28347  ..       ..
u_sram0  1536         1536            256              256           1536         1536            0    0       6656   23.5%    17.2%
u_sram1  768          768             128              128           768          772             198  2170    5700   20.1%    10.7%
u_sram2  768          772             130              131           787          792             198  2122    5700   20.1%    12.7%
u_sram3  0            0               256              0             0            0               0    0       256    0.9%     0.7%
=======  ===========  ==============  ===============  ============  ===========  ==============  ===  ======  =====  =======  =====

Each row stands for the macro of that set in all four banks: the banks
differ by at most 4 cycles in a phase (the script's table lists all 16).
The idle and finish phases take 3 cycles and have no access. Capture writes
of the next frame fall into whichever phase is running.

Load shares and enable flops
----------------------------

For every flop of the final netlists, the cone in front of D was cut at 1,
then 2, 3 and 4 cell levels (buffers and inverters not counted, so that
copies of one enable become one signal) and evaluated from the Liberty
functions for every value of its inputs, with the flop's own output as one
of them. The load enable is the input, or pair of inputs (enable and
synchronous reset), whose value makes D equal Q. Its duty from the
activity gives the share of cycles with a load. A flop whose enable was not
found counts as loading in every cycle that its clock runs, and a flop
behind an ICG loads only in the cycles that the gate is open. The Q change
share is the transition density of QN over the clock rate of the domain
(1.06 GHz, 400 MHz for ``rx_clk``, 100 MHz for ``pclk``), a lower bound of
the load share.

Enable flops by name are those whose synthesized name has ``$_DFFE_``,
``$_SDFFE_`` or ``$_SDFFCE_``. The names are kept through scan and the flow,
and the counts equal those of the synthesized netlists: 3,058 in a channel
and 1,979 in the top. Mux cells are the D-driving cells that take the
flop's own output.

=====================  =======  =====  ===========  =========  ==============  ==============
Unit                   By name  Found  Enable nets  Mux cells  Mux area (um2)  Mux power (mW)
=====================  =======  =====  ===========  =========  ==============  ==============
u_refine               1076     1051   103          871        110.050         0.026
u_nms                  892      788    65           515        57.401          0.001
u_agu                  427      395    10           202        23.284          0.018
u_ctrl                 325      469    8            127        12.845          0.002
u_link                 338      224    34           120        12.043          0.001
butterflies, u_hybrid  0        0      0            0          0               0
channel                3058     2927   220          1835       215.624         0.048
u_apb                  488      312    42           266        32.353          0.001
u_sorter               504      481    17           496        44.279          0.000
u_sequencer            417      228    45           74         8.019           0.002
u_peak_out             260      263    16           148        15.601          0.000
u_xbar                 128      128    4            128        14.930          0.004
u_bank0..3             128      32     4            64         8.864           0.000
u_reduce               54       54     20           50         5.045           0.000
top                    1979     1498   148          1226       129.091         0.008
=====================  =======  =====  ===========  =========  ==============  ==============

Found exceeds by name in ``u_ctrl`` and ``u_peak_out``, where synthesis
wrote a hold into plain ``$_SDFF_`` flops' logic. The mux cells cost area
(216 um2 a channel, 129 um2 in the top) but hardly any power, because
their inputs seldom move.

Candidate changes
-----------------

Savings are at the sustained workload (a pattern's access shares) and over
the whole run, which is what the sign-off figure stands for. A new ICG is
charged 1.0 uW, the mean of the channel's five ICGs in the full run. Enable
flops are gated only in groups of at least 4 on one enable. The clock
nets below a new gate are not counted as savings.

===================================================================  =========  =========
Change                                                               Sustained  Whole run
===================================================================  =========  =========
clock gate per SRAM, opened by its ``ce_in`` (16 ICGs)               38.25      40.92
channel ``u_refine``, 19 ICGs for 949 enable flops, 4 channels       3.56       3.56
channel ``u_nms`` (line buffers), 13 ICGs for 732 flops, 4 channels  3.31       3.31
channel ``u_agu``, 8 ICGs for 392 flops, 4 channels                  0.98       0.98
channel ``u_ctrl``, 4 ICGs for 463 flops, 4 channels                 0.89       0.89
channel ``u_link``, 15 ICGs for 201 flops, 4 channels                0.60       0.60
top ``u_peak_out``, 9 ICGs for 256 flops                             0.32       0.32
top ``u_sequencer``, 8 ICGs for 179 flops                            0.22       0.22
top ``u_xbar``, ``u_apb``, ``u_bank0..3``, ``u_reduce``, 20 ICGs     0.22       0.22
write data held toward the two frame macros of a bank not written    0.17       0.17
all                                                                  48.52      51.19
===================================================================  =========  =========

All savings in mW. With every change the sign-off figure would be about
147.0 mW, and the SRAM gates alone give about 157.3 mW, both under the
178.4 mW target.

The SRAM gate costs timing on both sides of the macro. The ICG adds its
CLK to GCLK delay to the macro clock (37 ps at TT in the Liberty of
``ICGx1_ASAP7_75t_R``, 20 ps slew and 5.76 fF), which delays the bank read,
the block's known one-cycle path through the crossbar's select into the
channel's port register, unless CTS takes it out of the SRAM H's delay
chain. The ``sram_ce`` decode of ``u_xbar`` must meet the gate's enable
setup (45 ps at TT) at the gate's clock pin, which is earlier than the
macro's. The gates in place of enable muxes move the enable's setup from
the flop's D to the ICG's latch, earlier by the insertion delay below the
gate, and take the mux out of the data path. For the write data, two
thirds of the bus drivers' switching (0.251 mW) is an upper bound, and the
1,536 gating cells that it needs would spend most of it, so we do not
propose it.

Changes chosen
--------------

A trial (run sram-gate-1) put a gate opened by ``ce_in`` in front of every
macro (``ICGx8DC_ASAP7_75t_R``, with its test enable on ``scan_en |
test_mode``) and took the top through its clock tree and the post-tree
repair on release 1.3's channel views. The gate's enable setup is 94 to
105 ps at SS, twice the macro's own 50 ps, and the gate's clock pin comes
ahead of the macro's, so the decode missed it by far:

::

   u_channel0/mem_rd_en (bdd_channel)                    801.1
   u_bank3/u_sram3/u_clock_gate/ENA (ICGx8DC_ASAP7_75t_R) 1329.9   data arrival time
   library setup time                                     -105.3
   data required time                                     1168.4
   slack (VIOLATED)                                       -161.6

Every one of the 16 gates failed by 124 ps or more at placement
parasitics. A request known a cycle ahead would need the channel's port
registers' inputs at new ports, which take ``seq_stall`` straight through
the channel, so we open each gate by the role that the schedule gives its
set instead. The enables are registers of their own beside the gates, a
cycle behind the sequencer's, so the gating check is short.

============  =========================================================
Set           Clock open while
============  =========================================================
frame sets    capturing, or the pattern's source, or its destination
              outside NMS and refinement
template      a hybrid pass runs, or the block is halted (template load)
============  =========================================================

From the access table, a pattern keeps a bank's three frame macros open
for 64,611 of their 85,041 macro-cycles and the template macro for 1,093 of
28,347, which saves 8.2 and 11.0 mW at the sustained workload. Before the
first pattern (38% of the run) only the capture set and, while halted, the
template stay open. We expect at least 19 mW from the SRAM gates over the
sign-off's run.

The channel's enable flops of ``u_refine``, ``u_nms``, ``u_agu`` and
``u_ctrl`` go behind gates made in synthesis, one for each enable of at
least eight flops, with the test enable of the existing gates, for the
8.7 mW above. The top's ``u_apb``, ``u_reduce`` and ``u_sorter``, which
already have a test enable, are gated in the same way. Left out are
``u_link`` (0.6 mW, its gates would sit on the lane clocks), the top units
without a test enable (0.8 mW) and the write bus (0.17 mW). The expected
total is about 28 mW, so about 170 mW at sign-off against the target of
178 mW.

What failed or went unchecked
-----------------------------

* Icarus Verilog 13 does not elaborate the locked testbench (a string and a
  boolean in one conditional, ``tb/bdd_tb.v`` line 639), so the probe runs
  under Verilator, which the bench's own build uses, as a second top module.
* The channel's figures come from its own sign-off run, which the top counts
  four times. The four channels were not measured apart.
* Enables were not found for 279 named enable flops of a channel (most in
  ``u_link`` and ``u_nms``) and 519 of the top (most in ``u_sequencer``,
  ``u_apb`` and the banks), within four cell levels, 14 cone inputs and
  pairs of inputs. These count as loading every cycle, so their load shares
  are upper bounds and their gating savings are left out.
* The savings are estimates from the release's activity. No netlist was
  changed and no power run was made on one. Glitch power is not in the
  activity (a simulation without cell delays), and timing was read from the
  TT Liberty only, not from a timing run at SS.
* Whether the 4 mW floor for each SRAM should be added to the Liberty
  power, as the sign-off does, or only be a lower bound, as the limits file
  says, was not settled here.
