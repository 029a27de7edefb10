Release 2.0's layouts from the mended channel and the SRAM derate (runs channel-16 and top-25)
================================================================================================

Both levels built again from RTL, once, with the two changes of this
round: the channel's ``BUTTERFLIES = 1`` build mended (RTL), and the SRAM
macro timed at SS and FF with a derate taken from the kit's corner spread
(both modes' top constraints). This is not a release run: it ran in the
working build, not from a clean clone into an empty folder.

What was run
------------

- ``make layouts THREADS=8`` in a clone at commit 1845345 (the RTL mend on
  top of the derate of b8a5a0c), from 08:59 to 11:56 UTC. Every stage of
  both levels ran again, since the channel's RTL and the top's constraints
  had changed the keys of synthesis and of every stage after it. The
  clone was then moved to the later commits, which change documents, the
  pending list and ``eco/release-1.3`` only, and ``make layouts`` found
  every stage up to date (the keys hash the content of each stage's
  inputs).
- ``make signoff THREADS=8`` on those layouts: the channel's sign-off, the
  top's (stopped after six minutes, below), and our own checks.
- ``signoff run signoff/bdd_channel.toml --record`` and then ``signoff run
  signoff/bdd_top.toml --record``, each at eight threads in its own
  ``--out``, which rewrote ``runs/signoff.csv``; then the top once more
  without ``--record`` on the pending list as committed.
- ``make flat-timing`` once more with the new SRAM input check (the
  figures of the bank paths are the same as in the ``make signoff`` step).

The channel's first sign-off in ``make signoff`` failed only on
``record``, whose rows held release 1.3's figures; the top's levels check
needs the channel's run to pass, so the top's sign-off in that step was
stopped and both levels were run again with ``--record``.

Channel harness and equivalence
-------------------------------

Before the mend, the harness's one-butterfly build (``tests/channel``,
``BUTTERFLIES=1``) passed 15 of its checks and failed 27: all 26 passes
mismatched, every point in an odd column written as 0+0i. After it
(``make unit-tests``, commit 1845345): both builds pass, at stall 0% and
20%.

.. list-table::
   :header-rows: 1

   * - Figure (stall 0%)
     - two butterflies
     - one butterfly
   * - FFT pass (cycles)
     - 273 to 275
     - 530 to 534
   * - hybrid pass
     - 530, 535
     - 1,044, 1,048
   * - refinement, a peak at most
     - 1,200
     - 2,288
   * - pattern of 16 refined peaks
     - 27,286 (budget 35,880, limit 46,000)
     - 51,929 (budget 69,160, limit 92,000)

The top's bench gives 28,342 cycles a pattern, as before the mend. At
``BUTTERFLIES = 2`` the channel before and after the mend was proved
equivalent on a generic synthesis (Yosys, flattened, a miter of the two
with their registers, ABC's ``dprove``: "Networks are equivalent"). The
flow's own synthesis of the channel still differs (33,846 against 33,740
cells after mapping, 44,254 against 44,148 synthesized cells in the
sign-off), so the channel was laid out again rather than reused.

Channel (channel-16)
--------------------

.. list-table::
   :header-rows: 1

   * - Figure (channel sign-off)
     - channel-15
     - channel-16
   * - synthesized cells
     - 44,148
     - 44,254
   * - placed cells
     - 48,328
     - 48,325
   * - cell area (um2)
     - 6,819.0
     - 6,824.0
   * - power at the workload (mW)
     - 15.029
     - 15.079
   * - setup at SS, hold (ps)
     - +54.0, +5.0
     - +47.9, +9.6
   * - IR drop
     - 0.24%
     - 0.24%
   * - slew at SS and FF
     - 3 and 17 pins over
     - none over

The routed database's repair report (``build/bdd_channel/eco.rpt``):

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   eco    func   SS             47.5          0.0         10.0          0.0      0      0      0
   eco    func   FF            183.7          0.0          9.6          0.0      0      0      0

The sign-off with ``--record``::

   SIGNOFF PASS bdd_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(``record`` is not applicable in a run that writes it.) The channel by
unit (run channel-16):

.. image:: pictures/channel_run16_units.png
   :alt: channel-16 by unit

Top (top-25)
------------

Global route: no overflow on any layer (M2 16.48% used at most), with
setup at SS -113.3 ps after its repair, on the bank reads. The routed
database's repair report (``build/bdd_top/eco.rpt``):

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS            -39.4       -820.5          6.7          0.0      2      0      0
   eco    func   SS            -37.6       -518.7          5.5          0.0      0      0      0
   eco    func   FF            141.9          0.0          8.0          0.0      0      0      0

The flat repair (``build/bdd_top/flat_repair/repair.rpt``) swapped 300
cells at SS and could not move the worst path:

::

   before func slow: setup WNS -71.0 ps, TNS -3228.1 ps, hold WNS 5.5 ps
   after func slow: setup WNS -71.0 ps, TNS -1874.8 ps, hold WNS 5.5 ps

The top's sign-off with ``--record`` (the pending list then still had a
row for ``electrical`` from top-24, under which nothing failed)::

   SIGNOFF FAIL bdd_top (not signed off): 25 passed; failed: slack, electrical; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, faults, record
     fail setup/func/SS: -0.037571 ns (at least 0), u_bank3/u_sram0/u_ram/rd_out[8] to u_channel0/mem_rd_data[8]; 24 of 8566 endpoints miss, by 0.383 ns in all
     fail slew/func/TT: 74.06 ps (at most 60), u_apb/tmpl_data_q[69]$_DFF_P_/CLK; 14 of 2771 pins over
     fail all: 83.333 % (at least 85), 25 of 30 caught

With the pending list as committed (the stale ``electrical`` row taken
out, rows added for ``slack`` and ``flat-timing``, the ``clocks`` row
given top-25's figures), the top's sign-off without ``--record``, which
now compares the rows that the previous run wrote::

   SIGNOFF OPEN bdd_top (not signed off): 27 passed; open: mutants, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Figures of the top: 161.84 mW at the workload (the four channels 60.31 mW,
the SRAMs 91.34 mW with the 4 mW floor, the top's own cells 10.19 mW),
18,051 synthesized and 26,502 placed cells of its own, 3,787.1 um2 of cell
area, hold +5.5 ps at SS and +8.0 ps at FF, IR drop 1.27%, coverage 96.7%
of lines and 94.1% of branches, mutants 25 of 30 (survivors: the
butterfly's saturation constant, a multiplier's over-range sign, a link
FIFO read-pointer synchronizer bit, a butterfly clock gate's test enable,
the AGU's hybrid flag at start) and control 17 of 20. The SRAM clock
bench catches the SRAM gate mutant of this draw.

The top as built, with its routing (the flow's final routing picture, run
top-25):

.. image:: pictures/top_run25_final.png
   :width: 480

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan flush
     - 32 passed: every chain of the channel and the top shifts
   * - reset X-check
     - 32 passed, 0 failed (top-24: 27 of 32; the stitcher's fix is in
       these layouts)
   * - clock report
     - 26 passed; ``core_clk`` insertion 580.3 / 392.9 ps over the block,
       skew 87.1 / 78.0 ps, inside the channel 55.7 / 51.7 ps (SS / FF);
       ``rx_clk`` at most 307.3 ps at SS
   * - lane skew
     - 9 passed; worst of the top's 40 lane edges -63.5 ps at SS
       (``rx_data3[1]`` rise), -40.4 ps at FF
   * - flat timing
     - fails (listed): func SS setup -71.0 ps, bank read -71.0 ps
       (``u_bank3/u_sram0`` ``rd_out[8]`` to ``u_channel0``
       ``data_q[8]``), requests -12.9 ps; hold +5.5 ps at SS, +8.0 ps at
       FF; func FF setup +118.5 ps; shift mode passes. SRAM inputs (the check
       added after this step, run again with ``make flat-timing``: 40
       passed, 4 failed): setup -12.9 ps at SS, hold +127.3 ps at SS and
       +28.3 ps at FF (+106.3 and +7.3 ps against 71 ps) in func mode;
       skipped in shift mode, where the SRAM gates' test enable is held at
       1 and OpenSTA passes no clock edge through them (the sign-off times
       that mode). Its selftest case, the shipped netlists with the macro
       looked up under another name, fails as it should
       (``make flat-timing-selftest``: 5 passed)
   * - view compare
     - fails (listed): 40 of 40 setup pairs at SS over 10 ps (views 21.0
       to 35.6 ps better), hold 9 of 40 pairs at SS and 1 of 40 at FF
   * - utilization and SLVT
     - pass: channel 56.8% placed at the freeze (at most 61%); SLVT 0.4%
       of the channel's cells (198 of 48,325) and 14.1% of the top's
       (3,744 of 26,502)
   * - link FIFO
     - passes: at most 3 of 8 entries in every link FIFO, no point lost
   * - layout facts
     - 5 passed: widest plain channel 10.368 um; channel wires to M6,
       top signal and clock wires to M7

``make signoff`` closed with ``9 passed, 3 failed`` and one listed miss
(view-compare): the channel's and the top's sign-off steps (for the
reasons above) and flat timing, which had no pending row until this
record.

The bank read under the derate
------------------------------

The worst path in flat timing at SS, from ``make flat-timing``
(``build/flat_timing/run/mem_rd_data_setup_func_slow.rpt``), in ps:

::

   535.1 ^ u_bank3/u_sram0/u_ram/clk                   (SRAM clock, after 9 delay buffers and the gate)
   883.9 v u_bank3/u_sram0/u_ram/rd_out[8]   348.8      (218 x 1.60)
   976.1 v u_bank3 set select, two levels
  1180.1 v u_xbar two buffers and the channel select (AO221, 130.9)
  1300.1 v two repeaters across the band
  1385.3 v u_channel0/hold5106/Y             85.2       (the channel's hold buffer)
  1440.8 v u_channel0/u_ctrl/data_q[8] D     arrival
  1414.6 ^ u_channel0/u_ctrl/data_q[8] CLK   (471.6 after the edge)
  1369.8   required (28.3 uncertainty, 16.6 setup)
   -71.0   slack

The SRAM's clock pin stands 63.5 ps after the capturing registers' clock,
which is where the requests need it (-12.9 ps); the two directions
together are 84 ps short. Moving the SRAM clock trades one for the other,
and the architecture gives the read one cycle, so these misses stay until
the macro's real SS timing is known: the read closes with the clocks as
they stand if the macro reads in at most about 1.28 times its typical 218
ps. With the earlier 10% the same layout family had +14.0 ps (release
1.3).

Against top-24
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-24 on channel-15
     - top-25 on channel-16
   * - top sign-off setup at SS (SRAM derate)
     - +26.5 ps (1.10)
     - -37.6 ps (1.60), estimate
   * - flat setup at SS; hold at FF
     - +5.9 ps; +1.8 ps
     - -71.0 ps (estimate); +8.0 ps
   * - block power (mW)
     - 161.06
     - 161.84
   * - top's own placed cells
     - 25,996
     - 26,502
   * - ``core_clk`` skew over the block, SS / FF
     - 109.5 / 89.9 ps (failed)
     - 87.1 / 78.0 ps
   * - clock slew at TT
     - 2 pins, 60.9 ps
     - 14 pins, 74.06 ps
   * - slew at SS (top; channel)
     - 1 pin; 17 pins at FF
     - none; none
   * - reset X-check
     - 27 of 32
     - 32 of 32

Hand-off views
--------------

``make views RUN=top-25 CHANNEL_RUN=channel-16 THREADS=2`` in the working
build at commit d13a54c: every file written and the check passes 28 of 28.
The top's models lie within 1.10 ps of the routed top on the output arcs
at SS (``apb_prdata[23]``), 0.76 ps at FF and 0.85 ps at TT
(``pk_data[54]``), and within 0.01 ps on the input arcs; no netlist or SPEF
name holds an absolute path. The models give one delay for each output
arc, the latest: the earliest arrival lies up to 145.65 ps before it at SS,
89.42 ps at FF and 109.47 ps at TT (``pk_data[62]``). The manifest notes that the
checkout differed in ``doc/lane_skew.rst``, which the step rewrites; that
file keeps release 1.3's table in the repository. The SRAM paths inside
the top's models rest on the derate and are estimates.

What was not run or not met
---------------------------

- No clean-clone release run of these layouts.
- Setup at SS through the SRAMs, clock slew at TT at the top, the top's
  mutants and the view comparison are missed and listed in
  ``signoff/pending``.
- ``make lane-skew`` rewrites ``doc/lane_skew.rst`` from the layouts it
  reads; the file keeps release 1.3's table, which the integration notes
  cite, and top-25's figures above are from the step's log.
- ``make unit-tests`` is not part of ``make signoff`` or CI; it was run at
  commit 1845345.
- The clock slew at TT was not repaired on the routed database; it would
  need a change to the routed repair of the clock leaves behind the APB
  template gate and another finishing run.
