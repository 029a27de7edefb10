ECO 1 with held nets: a route trial (run eco-2)
================================================

Run eco-1 rerouted 109 nets for a patch that left 49 without wires: the
detailed router moved 60 neighbours, and the goal of 98 failed (listed in
``signoff/pending``). This trial tried the way that the sign-off's notes on
ECOs give for holding the other wires: every net that kept its wires is
made fixed while the patch's nets route. It changed only the route stage;
the patch, the repair and the finishing are eco-1's. It was not adopted:
release 1.3 ships eco-1's route (commit d4c8f02), and the trial's scripts
stand in commit 4bc0ea2 and were taken out again in the next commit.

What was run
------------

In a clone with the eco-1 build copied in (its ``patch.odb`` is eco-1's,
so the same 23 cells in the same places), at four threads and later six,
beside the release 1.3 run. The stage as tried:

- ``eco/hold.py`` (OpenROAD's Python) gives every routed signal net a
  copy, a special net ``eco_hold_ID`` that holds each shape of the net's
  wire (segments with their end extensions, patches, vias) as special
  wires: 27,888 nets, 274,054 segments and 330,503 vias, in 5 s.
- ``eco/route.tcl`` takes each held net out of the router's sight (its
  cells' pins disconnected, its wire detached, its guides cleared), global
  routes the 49 nets, runs the detailed router for ten iterations, and puts
  every held net back at the end. Where violations remain beside a copy,
  the nets of those copies go into a list, and the stage starts again from
  the patched database with them routed too.
- ``eco/route_check.tcl``, in a session of its own, reads the routed
  database with the router's checker (``drt::check_drc``) in the box around
  every net that the route made, and adds to the list each held net found
  in a fault with one of them.

Four ways that did not run, each seen once: held nets made special with
their pins kept crash the router as it writes its access points; ports
left without a net crash it as it reads the design; held nets that keep
their guides are taken for nets to route (1,002 errors DRT-0218); and
within one session the router keeps the shapes of a copy that was deleted
after its first run, so that the nets routed next short against nothing
that the report can name.

Results
-------

Round 1 left one violation beside the copy of ``u_peak_out/net13583``,
whose M2 wire runs over a pin of the new cell ``eco1__2045_``; the five
nets near it were freed. Round 2 routed 54 nets with no violation in the
router's report, in 13 minutes at four threads (eco-1's route took 36 at
eight). Its wires differ from the release's on 54 nets, and the clock
trunks are untouched; eco-1's route differs on 108, among them the roots of
``core_clk``, ``pclk`` and four gated clocks.

The repair found nothing to change, and timing equals eco-1's within
0.2 ps (``build/eco1/eco.rpt`` of the trial):

::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   eco    func   SS             31.3          0.0         19.2          0.0      0      0      0
   eco    func   FF            177.4          0.0          3.7          0.0      0      0      0
   eco    shift  SS           2501.9          0.0         24.9          0.0      0      0      0
   eco    shift  FF           2528.0          0.0          3.7          0.0      0      0      0

Sign-off of that layout with ``--only`` (frozen, goals, equiv, structure,
slack, clocks, electrical, routing, placement, sdc, constrained,
exceptions; then drc and lvs in a run of their own, at three threads):
frozen passes with 23
cells added, 1 removed, 0 moved, 0 resized and **54 nets rerouted** (goal
98), setup +32.7 ps and hold +3.7 ps. But ``routing`` fails with 20 faults,
``lvs`` with three shorts, and ``drc`` with 15 corner-to-corner spacing
markers (M2.S.6 and M3.S.6, in the 279 of 1,395 windows that the deck
read):

::

   FAIL  routing      3 of 7 items passed, 687 s
        fail rules/Corner_Spacing/M2: 7 ... net14500 and u_peak_out/_1098_ at 218.478 99.567 um ...
        fail rules/Corner_Spacing/M3: 9 ... clknet_leaf_75_core_clk_regs and net13586 at 216.783 97.098 um ...
        fail rules/Short/M2: 4 ... inst:u_peak_out/entry[0][35]$_DFFE_PP_ and u_peak_out/net14360 at 221.210 101.673 um ...
        fail shorts: 1 shorts: net15245 to u_peak_out/_0581_ on M2 at 220.977 101.565 um
   FAIL  lvs          6 of 7 items passed, 424 s
        fail shorts: 3 shorts: the inside of u_peak_out/entry[0][35]$_DFFE_PP_ to u_peak_out/net14360, ...
   FAIL  drc          3 of 5 items passed, 2978 s
        fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (222.76, 102.23) ...
        fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (256.31, 140.77) ...

Every fault pairs a net that the route made with a held one. The router
does not hold corner spacing against the special copies, and a new flop
placed under a held M2 wire is a fault between two fixed objects, which it
does not report. ``eco/route_check.tcl`` was written then: on the same
database it found the same 20 faults (against 41 in the same box of the
release's own layout, none of them the route's). With its list the stage
went on: round 3 freed 18 more held nets and routed 72 with no violation
reported, and the check then found 23 new corner-spacing faults against 23
other held nets, plus five faults of one net alone (end-of-line and metal
spacing on ``u_sorter/_1094_``, of the kind that the release's layout has
41 of in the box, and that sign-off's routing check passes), which the
check takes for the route's own and stops on. The count of routed nets
grew by 18 and then 23 a round, toward the goal of 98, so the trial was
ended there.

The new cells of ``u_peak_out`` (red) and the 18 of the 20 routing faults
that lie in this window (blue rings), on the round 2 layout; the column is
the one between channels 1 and 2 (run eco-2):

.. image:: pictures/eco-2_trial_faults.png
   :width: 240

Memory, and a last pass of the router
-------------------------------------

A detailed-route session on the whole top takes 20 to 22 GB. A last pass
of the router on the round 2 layout with every net free (so that it sees
every rule) was started beside the release run's own ECO repair, which
also holds 22 GB; the machine's 47 GB ran out, and the trial's session was
stopped by its id. Once the release run had ended, the same pass (release
1.3's ``eco/route.tcl`` on the round 2 layout, six threads) ran again: its
first sweep over the block found 56 violations, and four more iterations
fixed none of them, so it was stopped after 35 minutes. By reading of the
database, the held nets had lost their global route guides, which the
trial cleared while it held them and did not put back, and the global
router made none for nets that have wires ("Routed nets: 0"), so the
detailed router had no guides in which to move them.

What is left
------------

- The goal stays failed and listed (``bdd_top_eco1:goals:nets_rerouted``,
  109 nets in release 1.3).
- Ways not tried: keep the held nets' guides (clear them only while the
  router runs, and write them back), free before routing every held net
  whose wire crosses a new cell, and then finish with one pass of the
  router over the whole block with every net free; the count of nets that
  such a pass moves is not known.
