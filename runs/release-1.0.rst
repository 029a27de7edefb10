Release 1.0 (run release-1.0)
=============================

What was run
------------

A clean clone of the repository at commit e8372fc into an empty build
folder (``build`` a link to an empty folder under ``/var/cache``), then
``make signoff THREADS=8``, started at 18:39 UTC. While the top's ECO
stage ran, the checkout was moved forward to commit 3fb2b9b, which changes
only documents, run records and ``signoff/pending`` (the electrical row of
the top, which top-17's sign-off had shown to be stale, and the figures of
the flat-timing and view-compare rows). No input of a flow stage changed,
and no stage was rebuilt. The sign-off steps and our own checks ran at
3fb2b9b, which is release 1.0.

``make signoff`` ran every step, as CI does, and closed with ``9 passed, 0
failed`` and ``listed misses (signoff/pending): 2`` (flat-timing and
view-compare).
``make handoff`` and ``make handoff-check`` (the recipe of ``make views``,
without its rebuild of the layouts) ran from the same build with
``RUN=release-1.0``. ``lock`` is not applicable in the clone, since the
locked limits are compared only where the project has its lock beside it;
it passes in the working tree (top-17).

Timings: layouts 10,037 s (2 h 47 min: channel and top, both from RTL),
channel sign-off 687 s, top sign-off 1,912 s.

Sign-off
--------

::

   SIGNOFF PASS bdd_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bdd_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The channel's figures equal channel-14's, and the top's 95 figures equal
top-17's (the sign-off of top-16's routed database put through the same
ECO stage) except the RTL simulation time. The top's route stage repeated
top-16's detailed route pass for pass (9 passes, 690,157 um of wire) and
its ECO report repeated top-17's line for line:

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS              3.2          0.0         19.9          0.0      3      0      0
   route  func   FF            175.0          0.0          2.4          0.0      0      0      0
   route  shift  SS           2501.9          0.0         27.5          0.0      3      0      0
   route  shift  FF           2528.0          0.0          2.4          0.0      0      0      0
   eco    func   SS             16.5          0.0         19.0          0.0      0      0      0
   eco    func   FF            177.9          0.0          3.2          0.0      0      0      0
   eco    shift  SS           2501.8          0.0         24.8          0.0      0      0      0
   eco    shift  FF           2528.0          0.0          3.2          0.0      0      0      0

.. image:: pictures/top_release-1.0_final.png
   :width: 480

Our own checks
--------------

The steps of ``make signoff`` after the two sign-offs, on the release's
layouts:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan flush (``make scan-flush``)
     - passes: every chain of the channel and the top shifts (the top's 15
       chain outputs, ``scan_out[14]`` with 457 flops among them), 487 s
   * - reset X-check (``make reset-xcheck``)
     - 32 passed, 0 failed
   * - clock report (``make clock-report``)
     - 26 passed; ``core_clk`` 550.4 / 373.0 ps insertion over the block,
       skew 94.2 / 72.3 ps; inside the channel 40.9 / 46.0 ps; ``rx_clk``
       313.0 ps at SS from the top's pins (SS / FF)
   * - lane skew (``make lane-skew``)
     - 9 passed; worst lane edge -74.2 ps at SS, -50.5 ps at FF
       (``rx_data1[0]`` fall)
   * - flat timing (``make flat-timing``)
     - listed miss (``signoff/pending`` flat-timing), 38 passed, 2 failed:
       setup at SS -2.8 ps on one request (``u_channel2`` to
       ``u_bank1/u_sram0`` ``wd_in[102]``), bank read +2.4 ps, hold +7.1 ps
       at SS and +2.6 ps at FF, shift mode passes
   * - view compare (``make view-compare``)
     - listed miss (``signoff/pending`` view-compare): setup at SS 40 of 40
       pairs over 10 ps (views 19.0 to 36.7 ps better than flat timing),
       hold at FF 4 of 40, hold at SS passes
   * - utilization and SLVT
     - pass: channel 56.2% placed at RTL freeze (at most 61%); SLVT 0.3% of
       the channel's cells and 6.1% of the top's (at most 28%)

Hand-off views (``make handoff``, ``make handoff-check``, ``RUN=release-1.0``):
every file written, 17 of 20 checks pass (listed in ``signoff/pending`` as
handoff-check). The manifest names commit 3fb2b9b and notes that the
checkout differed in ``doc/lane_skew.rst``, which the lane-skew step of
``make signoff`` had just written again (run unnamed); the committed table
was then written from the same build with ``RUN=release-1.0``. The LEF pins, netlist ports and
GDS labels of both levels name the same pins, the channel's layout is in the
top's GDS, the manifest matches, and the input arcs of the top's models lie
within 0.00 ps of the routed design at SS, FF and TT. The output arcs fail
at every corner:

::

   FAIL slow worst output arc scan_out[13] rising_edge rise to core_clk: model less design -12.95 ps, limit 5
   FAIL fast worst output arc scan_out[13] rising_edge rise to core_clk: model less design -11.81 ps, limit 5
   FAIL typ worst output arc scan_out[13] rising_edge rise to core_clk: model less design -12.23 ps, limit 5
   17 passed, 3 failed

Against the README
------------------

Each figure that the README gave before the release (runs channel-14 and
top-16, and top-17 where the README had none), against the release's:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before the release
     - release-1.0
   * - channel sign-off
     - PASS, setup +55.4 ps, hold +4.9 ps (channel-14)
     - PASS, setup +55.4 ps, hold +4.9 ps
   * - channel outline
     - 11,963 um2
     - 11,963 um2
   * - top sign-off
     - OPEN: mutants, electrical (top-16)
     - OPEN: mutants (electrical passes, as on top-17)
   * - top setup at SS, hold at FF (views)
     - +3.2 ps, +2.4 ps (top-16)
     - +16.5 ps, +3.2 ps (top-17: the same)
   * - slew pins over the limit at SS
     - 3, worst 344 ps (top-16)
     - none (top-17: none)
   * - flat timing, func, SS setup
     - -23.4 ps read, -18.8 ps requests (top-16)
     - +2.4 ps read, -2.8 ps requests (top-17: the same)
   * - flat timing hold, SS / FF
     - +7.1 / +2.4 ps (top-16)
     - +7.1 / +2.6 ps (top-17: the same)
   * - ``core_clk`` insertion, SS / FF
     - 550.5 / 375.3 ps (top-16)
     - 550.4 / 373.0 ps (top-17: the same)
   * - ``core_clk`` block skew, SS / FF
     - 93.8 / 74.2 ps (top-16)
     - 94.2 / 72.3 ps (top-17: the same)
   * - channel skew, SS / FF
     - 40.9 / 46.0 ps
     - 40.9 / 46.0 ps
   * - ``rx_clk`` insertion at SS
     - 313.0 ps
     - 313.0 ps
   * - worst lane edge, SS / FF
     - -74.2 / -50.5 ps
     - -74.2 / -50.5 ps
   * - static IR drop
     - passes (top-16)
     - passes: top 1.47%, channel 0.39%
   * - reset X-check
     - 32 of 32
     - 32 of 32
   * - coverage, lines / branches
     - passes (top-16)
     - 96.7% / 94.1%
   * - mutants, top
     - 25 of 30 (open)
     - 25 of 30 (open), control 17 of 20
   * - cycles per pattern
     - 28,342
     - 28,342

The figures that moved did so with the ECO stage, which top-16 did not
finish (it was finished from its routed database); the clock figures moved
by up to 2.3 ps with the full detailed route of the ECO. The README now
gives the release's figures.
