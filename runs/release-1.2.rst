Release 1.2 (run release-1.2)
=============================

What was run
------------

A clean clone of the repository at commit c5bc7c3, placed where the
sign-off finds the locked limits, into an empty build folder (``build`` a
link to an empty folder under ``/var/cache``), then ``make signoff
THREADS=8``, started at 02:29 UTC. Every flow stage ran from RTL, and
nothing was copied in from an earlier build. Both sign-offs were run once
more on that build with ``--record`` to write ``runs/signoff.csv``: the
channel from a second clone at the same commit (3 threads), the top from
the release clone itself (6 threads). ``make
views`` (``RUN=release-1.2``, 2 threads) ran on the same build from commit
a17d4aa, whose hand-off scripts give the Yosys source locations in
netlist and SPEF names from the repository's root.

Against release 1.1 the commit adds the testbench's ``slow_core`` run
(``core_clk`` at 450 MHz, the lowest rate of the range that the plan now
derives in "Core clock range"), joins the ``rank`` and ``lowthr`` runs into
one so that the bench keeps twelve runs, and adds two of our own steps to
``make signoff``: ``make link-fifo`` (the ``slow_core`` run with a probe in
every link FIFO) and ``make layout-facts`` (plain channel widths and
routing layers). RTL, constraints and flow are release 1.1's.

``make signoff`` ran every step and closed with ``12 passed, 0 failed`` and ``listed misses
(signoff/pending): 1`` (view-compare).

Timings: layouts 14,023 s (3 h 54 min), channel sign-off 1,124 s,
top sign-off 2,874 s, our own checks 2,458 s; 5 h 41 min in all, ending at
08:11. Every step took longer than in release 1.1, since other jobs shared the
machine: the layouts 44 minutes, and the sign-offs ran beside the
``--record`` runs.

Sign-off
--------

::

   SIGNOFF PASS bdd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bdd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs gave the same verdicts, with ``record`` not
applicable since they wrote the figures (``SIGNOFF PASS bdd_channel: 27
passed``, ``SIGNOFF OPEN bdd_top (not signed off): 28 passed; open:
mutants``), and ``runs/signoff.csv`` came out byte for byte as release
1.1 left it. A first ``--record`` run of the top, from the second clone
and started while the channel's sign-off was still running, failed
``levels`` (``bdd_channel: no run of its own has judged this GDS``) and,
without the channels' own power, gave 120.7 mW in place of 198.2 mW. Its
figures were not kept.

The figures equal release-1.1's at both levels. The channel: setup +55.4
ps, hold +4.9 ps. The top: setup +35.1 ps at SS and hold +3.7 ps at FF
through the channel views, 198.2 mW, IR drop 1.47%, 3,481.8 um2 of cell
area, coverage 96.7% of lines and 94.1% of branches, and the testbench's
sustained figure of 28,342 cycles a pattern. The mutants are drawn as
before, and the new run catches none of the survivors: 25 of 30 caught
against a bar of 26 (survivors 3, 9, 22, 27 and 28), control 17 of 20.

The layouts repeat release-1.1's. The final netlists and SPEF of both
levels, and the flat repair's swap list, equal release-1.1's once the
checkout's path is taken out of the Yosys names, and the ECO reports of
both levels are the same line for line. The pictures were drawn from the
release's layouts: the top with its routing, and the channel with its
cells coloured by unit, which equals the plan's figure of release-1.1
pixel for pixel (so only the earlier file is kept).

.. image:: pictures/top_release-1.2_final.png
   :width: 480

The channel of this run, coloured by unit (the same picture as the plan's
"Channel floorplan"):

.. image:: pictures/channel_release-1.1_units.png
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
       chain outputs, 30,220 flops), 692 s
   * - reset X-check (``make reset-xcheck``)
     - 32 passed, 0 failed
   * - clock report (``make clock-report``)
     - 26 passed; ``core_clk`` 550.6 / 373.2 ps insertion over the block,
       skew 93.3 / 71.6 ps; inside the channel 40.9 / 46.0 ps; ``rx_clk``
       313.0 ps at SS from the top's pins (SS / FF)
   * - lane skew (``make lane-skew``)
     - 9 passed; worst lane edge -74.2 ps at SS, -50.5 ps at FF
       (``rx_data1[0]`` fall)
   * - flat timing (``make flat-timing``)
     - 40 passed, 0 failed: setup at SS +10.6 ps (bank read +13.9 ps,
       requests +10.6 ps), hold +7.2 ps at SS and +2.8 ps at FF; shift
       mode passes (setup +2,468.7 ps, hold +7.2 ps at SS and +3.7 ps at FF)
   * - view compare (``make view-compare``)
     - listed miss (``signoff/pending`` view-compare): setup at SS 40 of 40
       pairs over 10 ps (views 19.3 to 51.7 ps better than flat timing),
       hold at FF 4 of 40, hold at SS passes; the tables equal release-1.1's
   * - utilization and SLVT
     - pass: channel 56.2% placed at RTL freeze (at most 61%); SLVT 0.3% of
       the channel's cells and 6.6% of the top's (1,646 of 24,982)
   * - link FIFO (``make link-fifo``, new)
     - passes: the ``slow_core`` run at 450 MHz with frames back to back,
       at most 3 of 8 entries in use in every link FIFO (3 to 7 required),
       no point lost, queue at most four words, head word waited at most 9
       cycles
   * - layout facts (``make layout-facts``, new)
     - 5 passed: widest plain channel 10.368 um (at most 12), narrowest
       0.912 um; channel wires up to M6 (signal ``agu_bf_b[6]``, power
       ``VSS``), the top's signal and clock wires up to M7, its supply up to
       M9; the channel abstract at the top is the channel's own outline
       (99.792 x 119.880 um)

Hand-off views (``make views``, ``RUN=release-1.2``, from commit a17d4aa):
every file written, and the check passes 28 of 28, the eight new ones
being the netlists and SPEF files held free of absolute paths in names.
The worst output arcs of the top's models lie within 1.48 ps of the routed
design at SS, 0.84 ps at FF and 1.06 ps at TT (``apb_prdata[2]``), the
input arcs within 0.01 ps. The manifest names commit a17d4aa and notes that
the checkout differed in ``doc/lane_skew.rst``, which the run had just
written with the release's name.

README figures against the run
------------------------------

Each row of the README's targets table, as it stood for release 1.1,
against this run:

.. list-table::
   :header-rows: 1

   * - Target
     - README (release-1.1)
     - release-1.2
   * - cycles per pattern
     - 28,342
     - 28,342
   * - channel sign-off
     - PASS, 28 checks, setup +55.4 ps, hold +4.9 ps
     - the same
   * - top sign-off
     - OPEN, 29 checks pass, open mutants
     - the same
   * - channel outline
     - 11,963 um2
     - 11,963 um2
   * - top setup and hold
     - +35.1 ps at SS, +3.7 ps at FF
     - the same
   * - flat timing
     - +10.6 ps (read +13.9, requests +10.6), hold +7.2 / +2.8 ps
     - the same
   * - ``core_clk`` insertion and skew
     - 550.6 / 373.2 ps; 93.3 / 71.6 ps; channel 40.9 / 46.0 ps
     - the same
   * - ``rx_clk`` insertion
     - 313.0 ps
     - 313.0 ps
   * - lanes
     - -74.2 ps at SS, -50.5 ps at FF
     - the same
   * - clock slew, electrical, DRC, LVS, routing
     - pass
     - pass
   * - IR drop
     - top 1.47%, channel 0.39%
     - the same
   * - SLVT
     - 0.3% and 6.6%
     - the same
   * - top global route overflow
     - 0
     - 0
   * - reset X-check, scan
     - 32 of 32; every chain
     - the same
   * - gate-level simulation
     - every run, every start
     - the same, with the ``slow_core`` run added
   * - coverage
     - 96.7% lines, 94.1% branches
     - the same
   * - utilization at RTL freeze
     - 56.2% placed
     - 56.2% placed
   * - mutants
     - top 25 of 30, control 17 of 20
     - the same (survivors 3, 9, 22, 27, 28)
   * - hand-off views
     - input arcs 0.01 ps, output arcs 1.48 ps
     - the same, and no absolute path in a name
   * - routing layers, plain channels (new rows)
     - M6 / M7; widest 10.368 um (measured on release-1.1)
     - the same
   * - link FIFO at 450 MHz (new row)
     - none
     - 3 of 8 entries, no point lost

Every figure that the README gave for release 1.1 is met again, and the
README now names release-1.2 with the same values.

What is not signed off
----------------------

- Mutants at the top: 25 of 30 against a bar of 26, which keeps the top
  at SIGNOFF OPEN. The ``slow_core`` run at the lowest specified rate
  caught none of the five survivors. The FIFO survivor needs five entries
  in use, and the run reaches three. The attempts are listed in
  ``signoff/pending`` and in the plan ("Mutants that stay open").
- ``make view-compare``: the channel views still read the worst setup
  paths across the channel's edge 19.3 to 51.7 ps better than flat timing
  at SS, and 4 of 40 hold pairs at FF differ by more than 10 ps. Flat
  timing itself passes.

The build's own netlists and SPEF keep the checkout's absolute path in
some Yosys names. Only the hand-off copies are renamed.
