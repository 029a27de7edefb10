Release 1.3 (run release-1.3)
=============================

What was run
------------

A clean clone of the repository at commit d4c8f02, placed where the
sign-off finds the locked limits, into an empty build folder (``build`` a
link to an empty folder under ``/var/cache``), then ``make signoff
THREADS=8``, started at 15:40 UTC. Every flow stage ran from RTL, release
1.2's layouts first and then the functional ECO on them, and nothing was
copied in from an earlier build. ``make views`` (``RUN=release-1.3``, 2
threads) ran from a second clone at the same commit, with
``VIEWS_BUILD`` set to the release's build, once the ECO's layout was
written.

Against release 1.2 the commit adds the functional ECO of run eco-1 (MORE
in bit 35 of the last peak record, interface "Peak records"): the patches
and scripts under ``eco/``, the ECO's sign-off configuration
``signoff/bdd_top_eco1.toml`` with its ``[frozen]`` table and goals, and a
``make signoff`` that builds the ECO after release 1.2's layouts and signs
off the channel and the ECO's top. That target now runs the steps that
share no file side by side (the channel's sign-off beside the ECO, our own
checks beside the top's sign-off), each at eight threads. The released RTL,
model, testbench, constraints and flow are release 1.2's.

``make signoff`` ran every step and closed with ``13 passed, 0 failed``
and ``listed misses (signoff/pending): 1`` (view-compare).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - layouts (release 1.2's, both levels from RTL)
     - 10,230 s (2 h 51 min)
   * - ECO (``make eco1``), beside the channel's sign-off (670 s)
     - 1,984 s
   * - the ECO top's sign-off, beside our own checks (1,466 s one after
       another)
     - 1,829 s

It ended at 19:34, 3 h 54 min after it started; release 1.2 took 5 h 41
min with the same steps one after another and other jobs on the machine.
A trial of another ECO route (run eco-2, not adopted) shared the machine
for part of the layouts and was stopped when memory ran short; the release
run's processes were not touched.

Sign-off
--------

::

   SIGNOFF PASS bdd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bdd_top_eco1 (not signed off): 29 passed; open: mutants, goals; not applicable: antenna, rebuilt, faults
           fail nets_rerouted: 109 (at most 98)            [listed]
           fail all: 83.333 % (at least 85), 25 of 30 caught [listed]
           frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 20 of 20,
           coverage 9 of 9, drc 3 of 3, lvs 7 of 7, routing 5 of 5, levels 1 of 1, record 16 of 16

The top's figures: setup +32.8 ps at SS and hold +3.6 ps at FF through the
channel views, 198.2 mW, IR drop 1.47%, 3,485.2 um2 of cell area, 19,560
synthesized cells, coverage 96.7% of lines and 94.1% of branches on the
patched RTL, 28,342 cycles a pattern; 23 cells added, 1 removed, 0 moved,
0 resized, 109 nets rerouted. The mutants: 25 of 30 against a bar of 26
(survivors 3, 9, 22, 27 and 28, the release's), control 16 of 20
(survivors 90, 95, 102 and 105). The channel: setup +55.4 ps, hold +4.9
ps, 19.4 mW, IR drop 0.39%. Both ``record`` checks passed against
``runs/signoff.csv`` (the channel's rows and eco-1's), which this run did
not rewrite; no ``--record`` run was made.

The top stands open, not failed: both of its misses are rows of
``signoff/pending``. ``goals`` is open only on ``nets_rerouted``; the
cells added, removed, moved and resized meet their goals.

Layouts
-------

Release 1.2's layouts repeat: the final netlists and SPEF of both levels,
the synthesized netlists, the flat repair's swap list and the ECO reports
of both levels equal release 1.2's once the checkout's path (and the SPEF
date) is taken out of the names. The ECO repeats run eco-1's: the cone
comparison (11 changed endpoints, 22 cells), the patch report (23 cells
added, 1 removed), the ECO's synthesis, its final netlist and SPEF, and its
timing report line for line. Its route took 23 minutes at eight threads
(eco-1: 36, with other jobs on the machine) and the whole ECO 33 minutes.

The top as it ships, with its routing (run release-1.3):

.. image:: pictures/top_release-1.3_final.png
   :width: 480

The ECO's cells are eco-1's, in the same places (pictures in
``runs/eco-1.rst``).

Our own checks
--------------

The steps of ``make signoff`` after the two sign-offs, on the channel's
and the ECO top's layouts:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan flush (``make scan-flush``)
     - 32 passed: every chain of the channel and the top shifts, 390 s
   * - reset X-check (``make reset-xcheck``)
     - 32 passed, 0 failed
   * - clock report (``make clock-report``)
     - 26 passed; ``core_clk`` 551.4 / 373.9 ps insertion over the block,
       skew 94.0 / 72.2 ps; inside the channel 40.9 / 46.0 ps; ``rx_clk``
       313.0 ps at SS from the top's pins (SS / FF)
   * - lane skew (``make lane-skew``)
     - 9 passed; worst lane edge -74.2 ps at SS, -50.5 ps at FF
       (``rx_data1[0]`` fall)
   * - flat timing (``make flat-timing``)
     - 40 passed, 0 failed: setup at SS +10.6 ps (bank read +14.0 ps,
       requests +10.6 ps), hold +7.2 ps at SS and +2.8 ps at FF; shift
       mode passes (setup +2,468.7 ps and hold +7.2 ps at SS, hold +3.6
       ps at FF)
   * - view compare (``make view-compare``)
     - listed miss: setup at SS 40 of 40 pairs over 10 ps (views 19.3 to
       51.6 ps better than flat timing), hold at FF 4 of 40, hold at SS
       passes; both tables equal eco-1's
   * - utilization and SLVT
     - pass: channel 56.2% placed at RTL freeze (at most 61%); SLVT 0.3%
       of the channel's final cells (136 of 50,084) and 6.6% of the top's
       (1,646 of 25,004)
   * - link FIFO (``make link-fifo``)
     - passes: the ``slow_core`` run at 450 MHz, at most 3 of 8 entries in
       use in every link FIFO, no point lost, queue at most four words,
       head word waited at most 9 cycles
   * - layout facts (``make layout-facts``)
     - 5 passed: widest plain channel 10.368 um (at most 12), narrowest
       0.912 um; wires and the channel abstract as in release 1.2

Hand-off views (``make views``, ``RUN=release-1.3``, from a clone at
d4c8f02 with ``VIEWS_BUILD`` the release's build): every file written, and
the check passes 28 of 28. The worst output arcs of the top's models lie
within 1.48 ps of the routed ECO top at SS, 0.84 ps at FF and 1.06 ps at TT
(``apb_prdata[2]``), the input arcs within 0.01 ps. The manifest names
commit d4c8f02 and notes that the checkout differed in
``doc/lane_skew.rst``, which the run had just written with the release's
name; that file is committed from it.

README figures against the run
------------------------------

Each row of the README's targets table, as it stood before this run
(commit d4c8f02: release 1.2's figures, and eco-1's for the rows marked
so), against this run:

.. list-table::
   :header-rows: 1

   * - Target
     - README (before the run)
     - release-1.3
   * - cycles per pattern
     - 28,342
     - 28,342
   * - channel sign-off
     - PASS, 28 checks, setup +55.4 ps, hold +4.9 ps
     - the same
   * - top sign-off
     - release 1.2's top: OPEN, 29 checks pass, open mutants
     - not run on release 1.2's own top; the ECO top (below) ships
   * - ECO top sign-off (eco-1)
     - FAIL, 28 checks pass; failed: goals (listed after the run); open:
       mutants; setup +32.8 ps, hold +3.6 ps
     - OPEN, 29 checks pass (``record`` now judged); open: mutants, goals;
       setup +32.8 ps, hold +3.6 ps
   * - ECO size (eco-1)
     - 23 added, 1 removed, 0 moved, 0 resized; 109 nets rerouted
     - the same
   * - the ECO's new paths (eco-1, ``make eco1-paths``)
     - ``pk_data[35]`` +71.9 ps setup at SS; D inputs at least +483.6 ps
     - not run (the ECO's netlist and SPEF equal eco-1's)
   * - channel outline
     - 11,963 um2
     - 11,963 um2
   * - top setup and hold (sign-off)
     - +35.1 ps at SS, +3.7 ps at FF (release 1.2's top)
     - +32.8 ps at SS, +3.6 ps at FF (the ECO top)
   * - flat timing
     - +10.6 ps (read +13.9, requests +10.6), hold +7.2 / +2.8 ps
     - +10.6 ps (read +14.0, requests +10.6), hold +7.2 / +2.8 ps
   * - ``core_clk`` insertion and skew
     - 550.6 / 373.2 ps; 93.3 / 71.6 ps; eco-1 551.4 / 373.9 ps, 94.0 /
       72.2 ps; channel 40.9 / 46.0 ps
     - eco-1's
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
     - the same (136 of 50,084 and 1,646 of 25,004 cells)
   * - top global route overflow
     - 0
     - 0 (the layouts repeat release 1.2's)
   * - reset X-check, scan
     - 32 of 32; every chain
     - the same
   * - gate-level simulation
     - every run, every start
     - the same, on the ECO's synthesis and final netlist
   * - coverage
     - 96.7% lines, 94.1% branches
     - the same, on the patched RTL
   * - utilization at RTL freeze
     - 56.2% placed
     - 56.2% placed
   * - mutants
     - top 25 of 30, control 17 of 20
     - 25 of 30 (the same survivors), control 16 of 20 on the patched RTL
   * - hand-off views
     - input arcs 0.01 ps, output arcs 1.48 ps; 28 of 28 (eco-1)
     - the same, from the release's build
   * - routing layers, plain channels
     - M6 / M7; widest 10.368 um
     - the same
   * - link FIFO at 450 MHz
     - 3 of 8 entries, no point lost
     - the same

Three figures differ from what the README gave. The flat bank-read path reads +14.0 ps
on the ECO's layout (+13.9 on release 1.2's). The view comparison's setup
pairs start at 19.3 ps; eco-1's record gave 19.4, the first row of the
same table rather than its least. The control mutants on the patched RTL
are 16 of 20, as eco-1 found (release 1.2's own RTL: 17 of 20).

What is not signed off
----------------------

- Mutants at the top: 25 of 30 against a bar of 26, on the patched RTL
  as on release 1.2's, which keeps the ECO top open. The survivors and the
  attempts are in ``signoff/pending`` and in the plan ("Mutants that stay
  open"); no mutant falls in the MORE logic.
- ``nets_rerouted``: 109 against the goal of 98 set before run eco-1. Run
  eco-2 tried holding the other nets fixed while the patch's nets route:
  54 nets rerouted, but 20 routing faults against held wires, so it was
  not adopted (``runs/eco-2.rst``).
- ``make view-compare``: the channel views still read the worst setup
  paths across the channel's edge 19.3 to 51.6 ps better than flat timing
  at SS, and 4 of 40 hold pairs at FF differ by more than 10 ps. Flat
  timing itself passes.
- ``make eco1-paths`` was not run in the release build; its figures stand
  from eco-1, whose netlist and SPEF the release repeats.
