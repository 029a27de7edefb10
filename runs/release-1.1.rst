Release 1.1 (run release-1.1)
=============================

What was run
------------

A clean clone of the repository at commit d1c2a6e, placed where the
sign-off finds the locked limits, into an empty build folder (``build`` a link to an empty folder
under ``/var/cache``), then ``make signoff THREADS=8``, started at 14:53
UTC. Every flow stage ran from RTL: the channel to GDS, its views, the
top to its routed database, the top's ECO with its output drivers, the
flat repair and finishing. Nothing was copied in from an earlier build.
``make views`` (``RUN=release-1.1``, 2 threads) then ran from the
working tree at the same commit on that build, and both sign-offs were
run once more with ``--record`` (channel on 4 threads, top on 6) to write
``runs/signoff.csv``.

``make signoff`` ran every step and closed with ``10 passed, 0 failed`` and
``listed misses (signoff/pending): 1`` (view-compare).

Timings: layouts 11,378 s (3 h 10 min), channel sign-off 750 s, top
sign-off 1,963 s, our own checks 1,657 s; 4 h 22 min in all.

Sign-off
--------

::

   SIGNOFF PASS bdd_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bdd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs on the same build gave the same verdicts, with
``record`` not applicable since they wrote the figures
(``SIGNOFF PASS bdd_channel: 27 passed``, ``SIGNOFF OPEN bdd_top: 28
passed; open: mutants``); against the figures recorded before (channel-14,
top-17) the top's setup slack moved from 16.5 to 35.1 ps and its hold slack
from 3.2 to 3.7 ps, and the channel's figures are unchanged. The lock now
passes at both levels. The
channel's figures equal release-1.0's (setup +55.4 ps, hold +4.9 ps,
19.38 mW). The top's equal top-23's: setup +35.1 ps at SS and hold +3.7
ps at FF through the channel views, 198.2 mW, 689,920 um of wire. The
mutants are release-1.0's and top-23's: 25 of 30 caught against a bar of
26 (survivors 3, 9, 22, 27 and 28), control 17 of 20.

The layouts repeat top-23's. The channel's final netlist and SPEF equal
release-1.0's once the checkout's path is taken out (see below), the top's
ECO report equals top-23's line for line, the flat repair chose the same
134 swaps, and the top's final netlist and SPEF equal top-23's in the same
way. The layout picture below was drawn from the release's top, with its
routing.

.. image:: pictures/top_release-1.1_final.png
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
       chain outputs, 30,220 flops, ``scan_out[14]`` with 457 among them),
       462 s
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
       hold at FF 4 of 40, hold at SS passes
   * - utilization and SLVT
     - pass: channel 56.2% placed at RTL freeze (at most 61%); SLVT 0.3% of
       the channel's cells and 6.6% of the top's (1,646 of 24,982)

Hand-off views (``make views``, ``RUN=release-1.1``): every file written,
and the check passes 20 of 20. The worst output arcs of the top's models
lie within 1.48 ps of the routed design at SS, 0.84 ps at FF and 1.06 ps
at TT (``apb_prdata[2]``), the input arcs within 0.01 ps. The manifest
names commit d1c2a6e and notes that the checkout differed in
``doc/lane_skew.rst``, which the run had just written with the release's
name; its figures are top-23's.

What is not signed off
----------------------

- Mutants at the top: 25 of 30 against a bar of 26, which keeps the top
  at SIGNOFF OPEN. The five survivors need inputs, rates or test settings
  that the specification does not allow; the attempts are listed in
  ``signoff/pending`` and in the plan ("Mutants that stay open").
- ``make view-compare``: the channel views still read the worst setup
  paths across the channel's edge 19.3 to 51.7 ps better than flat timing at SS.
  Flat timing itself passes.

Noticed
-------

Yosys names some wires after the function that computes them, with the
source file's absolute path in the name (for example the Booth rows of
``bdd_cmul``). The netlists and SPEF of two checkouts at different paths
therefore differ in those names, while cells, connections, placement,
routing and parasitics are the same. This was left, since reading the
RTL by relative paths would change every stage's key.
