The routed ECO stage judged after its last routing (run top-27)
================================================================

On top-26 the top's routed ECO stage (``flow/eco.tcl``) repaired setup in
three rounds and then, with ``BDD_ECO_REROUTE_ALL = 1``, took the wire off
every signal net and routed the whole block again. Nothing timed or
repaired the layout after that reroute, so the stage handed on a layout
worse than the one that it was given: its report timed the routed
database at -31.1 ps of setup at SS and its own result at -44.8 ps, and
the sign-off's setup at SS went from top-25's listed -37.6 ps to -44.9 ps.
Commits 0a421ab and 0ea5235 mend this in the stage itself, at both levels
(``flow/eco.mk``, ``flow/eco_pick``):

- each pass of the stage (repair, legalization, routing, antennas) is
  timed from a fresh extraction of its own final routing, in both modes at
  SS and FF, as before only the stage's result was;
- while the best pass so far misses setup, hold, slew, capacitance or
  fanout in any row, and fewer than ``BDD_ECO_PASSES`` (2) passes have
  run, another pass repairs that pass's database from the extraction of
  its final routing;
- the stage writes the best timed pass (first a pass that meets hold and
  the electrical limits, then the higher worst setup slack, then the
  higher total, then the earlier pass) and names it at the end of
  ``eco.rpt``.

So the layout that the stage writes is always one whose final routing was
timed by the stage, and a reroute that loses what a repair gained is not
handed on. A later pass that leaves no database (commit 8fb6d76) is
written down in ``eco.rpt`` as ``failed ecoN`` and ends the passes; the
stage then writes the best pass that was timed. The channel's stage, which routes only the nets that its repair
touched, takes the same passes; a channel pass that meets every row ends
the stage after one pass. ``tests/eco_pick`` (part of ``make ci``) runs the
judge on made-up reports: a later pass that gains or loses, a hold or slew
miss, a tie, the pass limit, and seven bad reports, each of which stops it.

What was run
------------

In the working build (``build`` linked to a cache folder, emptied before
this run since the machine had been replaced), at eight threads:

- ``make channel-route`` and then ``make layouts THREADS=8`` at commit
  0a421ab (15:24 to 18:24 UTC). The channel was built from RTL again; its
  ECO stage ran one pass (the pass met every row, so the stage stopped),
  and every database, result and view of it is the same file for file
  after a second ECO run at commit 0ea5235, which only renamed the timing
  sessions' logs. It is channel-16 again: ``signoff run
  signoff/bdd_channel.toml`` gave SIGNOFF PASS, 28 checks, its figures
  equal to the recorded ones (``record`` passed).
- The top from its synthesis. Its global route repaired to -86.1 ps at
  SS, as top-26's did, and its routed database and the ECO stage's first
  pass gave top-26's rows to the tenth of a ps (below), so the top
  repeated top-26 up to there.
- The ECO stage's second pass crashed OpenROAD at its first setup move,
  and ``make layouts`` stopped there (the recipe of that commit stopped
  the stage on any failed pass). **The new layout did not finish**: no
  finishing, flat repair, sign-off or own checks ran on it. The last
  finished layout of the top is top-26 (commit 67b20fb, recorded at
  bb7a5d0, ``runs/clock-leaves-top-26.rst``).
- A probe of the crash and of a second pass outside the flow, below.

The routed ECO stage's rows
---------------------------

``build/bdd_top/eco.rpt.new`` as the stage left it, each stage timed from
the extraction of its own routing (ps)::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   route  func   SS            -31.1       -299.6         11.3          0.0      1      0      0
   route  func   FF            152.5          0.0          1.3          0.0      0      0      0
   route  shift  SS           2479.6          0.0         33.9          0.0      1      0      0
   route  shift  FF           2504.5          0.0         11.7          0.0      0      0      0
   eco1   func   SS            -44.8       -199.7          8.9          0.0      0      0      0
   eco1   func   FF            139.7          0.0          7.6          0.0      0      0      0
   eco1   shift  SS           2479.1          0.0         32.9          0.0      0      0      0
   eco1   shift  FF           2504.5          0.0         10.9          0.0      0      0      0

The ``route`` rows are the stage's input, before its last routing; the
``eco1`` rows are the first pass after it. The first pass's setup repair
(three rounds, ``eco1.log``) resized 410, 57 and 43 cells and swapped
pins on 41, but left the worst path where it was, -31.1 ps at
``u_channel0/mem_rd_data[3]`` in every round: sizing, pin swaps and
threshold voltages find nothing on it. Its hold repair added one buffer,
and two output pins got a buffer beside them; 257 cells changed, 564 nets
were to be routed again, and the full reroute then took all 28,538
signal nets: 0 violations, worst path -44.8 ps. These are top-26's rows
exactly.

The second pass started from ``eco1`` and its extraction. Its
``repair_design`` resized 3 cells; its first setup round found 249
endpoints under the margin, timed the worst at -44.8 ps, and crashed at
its first move::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The same script on the same database crashed at the same point when run
again by hand (four threads). On the routed database of the route stage
the first pass's repair does not crash; the second pass reads a database
that the stage's own ``global_route`` and detailed route wrote.

A second pass outside the flow
------------------------------

To learn what a second pass gives once it runs, ``flow/eco.tcl`` was run
by hand on ``eco1`` and its extraction, from a copy outside the tree with
two lines changed: ``global_route -start_incremental`` ahead of the
repairs, and ``global_route -end_incremental`` in place of its global
route after them (the crash comes from the global router's database
callback, which a session in incremental mode has set up). With that, the
setup repair did not crash: three rounds, 70, 12 and 2 cells resized,
worst path -44.9 ps in every round (at ``u_channel0/mem_rd_data[3]``
again); 58 cells changed, the full reroute took 28,853 nets, 0
violations. Timed as the stage times a pass, with ``flow/eco.tcl`` as
committed::

   stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout
   eco2   func   SS            -46.4       -247.4          9.8          0.0      0      0      0
   eco2   func   FF            138.2          0.0          4.6          0.0      0      0      0
   eco2   shift  SS           2479.6          0.0         34.4          0.0      0      0      0
   eco2   shift  FF           2504.5          0.0         10.2          0.0      0      0      0

This pass is worse than the first (-46.4 against -44.8 ps, TNS -247.4
against -199.7), so the stage's judge would write the first pass, and
the layout would still be top-26's. The change that avoids the crash is
not in the flow: it was run once, by hand, and changes what the first
pass does too (the comment in ``flow/eco.tcl`` records that an
incremental start stopped the repair with GRT-0703 on top-13).

What this leaves
----------------

- The test that shows the fault, the sign-off's setup/func/SS and ``make
  flat-timing``, has results on top-26 only (sign-off -44.9 ps at
  ``rd_out[3]`` to ``mem_rd_data[3]``, 21 endpoints, -0.200 ns; flat bank
  read -71.2 ps, requests -14.2 ps; ``runs/clock-leaves-top-26.rst``).
  No new layout was signed off or timed flat.
- The stage's setup repair cannot move the worst bank read path: in
  every round of both passes it stayed at its routed figure. A pass
  therefore gains on it only where its new routing happens to be
  shorter, and of the three routings seen of this placement (top-26's
  route stage, its ECO, the pass above) the route stage's was the best.
  The judged passes stop a losing reroute from being handed on; they do
  not bring the path back to -37.6 ps by themselves. Moves that change
  the path itself (a buffer on the crossbar's long select wire, or
  keeping the route stage's wires where the repair changed nothing) are
  not in the stage.
