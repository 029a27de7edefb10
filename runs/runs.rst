Runs
====

One row for each run that decided something. Setup slack is at SS with
ideal clocks before the clock tree (the stage's own report), hold at FF.
Runs before clock-tree synthesis have no DRC count; "n/r" marks a figure
that the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - channel-1
     - channel
     - before d5ccc7e (RTL in progress)
     - global place
     - -289
     - -70.7
     - n/r
     - n/r
     - n/r
     - 6,288
     - `channel-first-placements <channel-first-placements.rst>`_
   * - channel-4
     - channel
     - cba86c5
     - detailed place
     - -319
     - -12.4
     - +3.2
     - n/r
     - n/r
     - 6,319
     - `channel-first-placements <channel-first-placements.rst>`_
   * - channel-6
     - channel
     - cba86c5
     - global place
     - -490
     - -63.7
     - n/r
     - n/r
     - n/r
     - n/r
     - `channel-first-placements <channel-first-placements.rst>`_
   * - channel-7
     - channel
     - af35467 (RTL), flow as committed
     - detailed place
     - -422
     - -23.3
     - +3.35
     - n/r
     - n/r
     - 6,319
     - `channel-first-placements <channel-first-placements.rst>`_
   * - channel-8
     - channel
     - d1f1f01
     - detailed place
     - -165
     - -7.67
     - +4.89
     - n/r
     - n/r
     - 6,487
     - `channel-registered-ports <channel-registered-ports.rst>`_
   * - top-trial
     - top
     - af35467 with assertions removed in a build copy
     - global place
     - -692
     - -915
     - -8.9
     - n/r
     - n/r
     - n/r
     - `top-trial-placement <top-trial-placement.rst>`_
   * - top-8
     - top
     - d1f1f01
     - detailed place
     - -308
     - -85.4
     - -6.2
     - n/r
     - n/r
     - n/r
     - `top-placement <top-placement.rst>`_
   * - bench-1
     - top RTL
     - ab41dc9
     - RTL bench
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bench-bring-up <bench-bring-up.rst>`_
   * - channel-9
     - channel
     - 190323f (RTL d1f1f01), constraints read again after the scan swap
     - global route
     - +53.7 (placed); +0.09 after the repairs at global route
     - 0.00
     - +15.0 after hold repair (3,638 buffers)
     - 0
     - n/r
     - 6,448 placed
     - `flow-constraints <flow-constraints.rst>`_
   * - channel-10
     - channel
     - ae20a12
     - GDS
     - +11.0 at global route; -17.9 at sign-off (2 endpoints)
     - -0.02 at sign-off
     - met at sign-off
     - 0
     - 0
     - 7,041 (sign-off)
     - `first-full-pass <first-full-pass.rst>`_
   * - top-9
     - top
     - c616541 (top RTL d1f1f01)
     - detailed place
     - -59.1 (view with a 3 ns clock, see record)
     - -3.62
     - -14
     - n/r
     - n/r
     - n/r
     - `flow-constraints <flow-constraints.rst>`_
   * - top-10
     - top
     - d374837
     - detailed place
     - +8.8 (same view)
     - 0.00
     - -14
     - n/r
     - n/r
     - n/r
     - `flow-constraints <flow-constraints.rst>`_
   * - top-11
     - top
     - 5de945a, channel-10's tree views
     - detailed place
     - -40.5; flat with the channels -29.7
     - -1.60
     - -14; flat +16.7 at SS, -14.1 at FF
     - n/r
     - n/r
     - n/r
     - `flow-constraints <flow-constraints.rst>`_
   * - channel-11
     - channel
     - 9da328f
     - GDS, sign-off
     - +26.3 (sign-off)
     - 0.00
     - +7.7 (sign-off)
     - 0
     - 0
     - 7,019 (sign-off)
     - `first-full-pass <first-full-pass.rst>`_
   * - top-12
     - top
     - 5de945a, channel-10's routed views
     - clock tree (stopped)
     - -200 after the tree
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `first-full-pass <first-full-pass.rst>`_
   * - top-13
     - top
     - 550550b, channel-10's routed views
     - GDS, sign-off
     - -103 (sign-off); flat -577.6
     - see record
     - flat -525.2
     - 0
     - 0
     - n/r
     - `first-full-pass <first-full-pass.rst>`_
   * - channel-12
     - channel
     - dc380ab, read data -min 60 ps
     - GDS, sign-off
     - +47.7 (sign-off)
     - 0.00
     - +5.3 (sign-off)
     - 0
     - 0
     - 6,957 (sign-off)
     - `closure <closure.rst>`_
   * - top-14
     - top
     - 77e1a46, channel-12's views
     - global route (stopped)
     - +30.0 after the tree
     - 0.00
     - n/r
     - n/r
     - n/r
     - n/r
     - `closure <closure.rst>`_
   * - channel-13
     - channel
     - fe5b19c, read data -min 0
     - GDS, ECO (nothing to repair)
     - +42.2 (ECO timing, extracted)
     - 0.00
     - +3.5 (ECO timing, FF)
     - 0
     - 0
     - see record
     - `closure <closure.rst>`_
   * - top-15
     - top
     - 08d514d, channel-13's views (placed on channel-12's)
     - GDS, sign-off (ECO not finished)
     - -34.5 (sign-off); flat -59.5
     - -0.07
     - -0.9 (sign-off, FF)
     - 0
     - 0
     - 3,517 (sign-off)
     - `closure <closure.rst>`_
   * - channel-14
     - channel
     - 6748db6, read-data clock branch
     - GDS, ECO (1 slew pin, 1 hold endpoint), sign-off PASS
     - +55.4 (sign-off)
     - 0.00
     - +4.9 (sign-off, FF)
     - 0
     - 0
     - 7,003 (sign-off)
     - `closure <closure.rst>`_
   * - top-16
     - top
     - 9f86cb6 and the finish from routing, channel-14's views, 14 threads
     - GDS from the routed database (ECO stopped, DRT-1231), sign-off
     - +3.2 (sign-off); flat -23.4
     - 0.00
     - +2.4 (sign-off, FF)
     - 0
     - 0
     - see record
     - `closure <closure.rst>`_
   * - top-17
     - top
     - e8372fc, top-16's routed database through the ECO, 6 threads
     - ECO (three setup rounds, full detailed route), GDS, sign-off
     - +16.5 (sign-off); flat -2.8
     - 0.00
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 3,481 (sign-off)
     - `closure <closure.rst>`_
   * - release-1.0
     - both
     - e8372fc (flow), sign-off at 3fb2b9b; clean clone, empty build, ``make signoff THREADS=8``
     - both levels from RTL to GDS, ECO, sign-off, own checks
     - +16.5 top, +55.4 channel (sign-off); flat -2.8
     - 0.00
     - +3.2 top, +4.9 channel (sign-off, FF)
     - 0
     - 0
     - 3,481 top (sign-off)
     - `release-1.0 <release-1.0.rst>`_
   * - top-18
     - top
     - e3851db with a BUFx24 beside each channel clock pin (not committed) and the ECO of 55bd467, 8 threads
     - tree, global route, detailed route, ECO, GDS, sign-off (not adopted)
     - -6.5 (sign-off); flat -31.0
     - -0.01
     - +2.5 (sign-off, FF)
     - 0
     - 0
     - 3,500 (sign-off)
     - `closure <closure.rst>`_
   * - top-19
     - top
     - 55bd467 (ECO output drivers), top-16's routed database, 8 threads
     - ECO, GDS, sign-off (not adopted)
     - +1.1 (sign-off); flat -20.2
     - 0.00
     - +3.7 (sign-off, FF)
     - 0
     - 0
     - 3,482 (sign-off)
     - `closure <closure.rst>`_
   * - top-20
     - top
     - 0ae996b (slew-bounded channel inputs, clock-pin buffers, ECO output drivers), 8 threads
     - global placement to GDS, ECO, sign-off, own checks (not adopted)
     - +3.4 (sign-off); flat -0.9
     - 0.00
     - +4.9 (sign-off, FF); flat -6.7 at SS
     - 0
     - 0
     - 3,687 (sign-off)
     - `closure <closure.rst>`_
   * - top-21
     - top
     - 8a150d3 (top-20 with the SRAM row's registers on buffers of their own), top-20's placement, 8 threads
     - tree, global route, detailed route, ECO, GDS, own checks; sign-off not run (not adopted)
     - +2.2 (ECO, views); flat -17.6
     - 0.00
     - +1.1 (ECO, views, FF); flat -13.6 at FF
     - 0
     - 0
     - not measured
     - `closure <closure.rst>`_
   * - top-22
     - top
     - 891e31c (flat repair after the ECO), release-1.0's ECO database, 8 threads
     - flat repair, GDS, sign-off, own checks (followed by top-23)
     - +32.7 (sign-off); flat +10.0
     - 0.00
     - +3.2 (sign-off, FF); flat +2.6 at FF
     - 0
     - 0
     - 3,481 (sign-off)
     - `closure <closure.rst>`_
   * - top-23
     - top
     - 126e65f (output drivers in the ECO, then the flat repair), release-1.0's routed database, 8 threads
     - ECO, flat repair, GDS, sign-off, own checks, hand-off views (adopted)
     - +35.1 (sign-off); flat +10.6
     - 0.00
     - +3.7 (sign-off, FF); flat +2.8 at FF
     - 0
     - 0
     - 3,482 (sign-off)
     - `closure <closure.rst>`_
   * - release-1.1
     - both
     - d1c2a6e; clean clone, empty build, ``make signoff THREADS=8``
     - both levels from RTL to GDS, ECO, flat repair, sign-off, own checks, hand-off views
     - +35.1 top, +55.4 channel (sign-off); flat +10.6
     - 0.00
     - +3.7 top, +4.9 channel (sign-off, FF); flat +2.8 at FF
     - 0
     - 0
     - 3,482 top (sign-off)
     - `release-1.1 <release-1.1.rst>`_
   * - release-1.2
     - both
     - c5bc7c3; clean clone, empty build, ``make signoff THREADS=8``
     - both levels from RTL to GDS with the ``slow_core`` run in the testbench, sign-off, own checks (link FIFO and layout facts added), hand-off views
     - +35.1 top, +55.4 channel (sign-off); flat +10.6
     - 0.00
     - +3.7 top, +4.9 channel (sign-off, FF); flat +2.8 at FF
     - 0
     - 0
     - 3,482 top (sign-off)
     - `release-1.2 <release-1.2.rst>`_
   * - eco-1
     - top
     - 91e647b (first pass d34b30f); ``make eco1 THREADS=8``, repair and finishing again in a clone
     - functional ECO on release 1.2's final top: patch, incremental route, repair, GDS; sign-off of the ECO's configuration; own checks and hand-off views on its layout
     - +32.8 top (sign-off); flat +10.6
     - 0.00
     - +3.6 top (sign-off, FF); flat +2.8 at FF
     - n/r
     - 0
     - 3,485 top (sign-off)
     - `eco-1 <eco-1.rst>`_
   * - eco-2
     - top
     - 4bc0ea2 (trial, taken out); ``make eco1-route`` at 4 and 6 threads in a clone of the eco-1 build
     - eco-1's patch routed with the other nets held: 54 nets rerouted (eco-1: 109), but 20 routing faults against held wires; sign-off ``--only`` routing, lvs and drc fail; not adopted
     - +32.7 top (sign-off)
     - 0.00
     - +3.7 top (sign-off, FF)
     - n/r
     - 20 (sign-off routing)
     - 3,485 top (sign-off)
     - `eco-2 <eco-2.rst>`_
   * - release-1.3
     - both
     - d4c8f02; clean clone, empty build, ``make signoff THREADS=8``
     - release 1.2's layouts of both levels from RTL, the functional ECO on the top, sign-off of the channel and the ECO's top, own checks, hand-off views
     - +32.8 top, +55.4 channel (sign-off); flat +10.6
     - 0.00
     - +3.6 top, +4.9 channel (sign-off, FF); flat +2.8 at FF
     - 0
     - 0
     - 3,485 top (sign-off)
     - `release-1.3 <release-1.3.rst>`_
   * - power-1.3
     - both
     - d4c8f02 (read only); ``make power-report`` on release 1.3's sign-off power folders
     - power by class, unit and clock tree, SRAM accesses by phase, load shares; list of changes
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `power-1.3 <power-1.3.rst>`_
   * - sram-gate-1
     - top
     - 349b9d8 with a gate on each SRAM opened by ``ce_in`` (trial, in a clone); release 1.3's channel views
     - clock tree and post-tree repair: every SRAM gate's enable setup missed, worst -161.6 ps at SS after the tree (-140.6 ps after repair); not adopted, gates opened by set roles instead
     - -140.6
     - -12.65
     - +15.0 (repair's own report)
     - n/r
     - n/r
     - n/r
     - `power-1.3 <power-1.3.rst>`_
   * - channel-15
     - channel
     - fbdcd97 with the routed repair's slew swap and the top's enable trace (740eeb2); working build, ``make channel-final THREADS=8``
     - release 2.0's RTL to GDS and views: synthesis gates, spare cells, outline 99.792 x 112.86 um; sign-off FAIL on slew (one net) and record, 26 checks pass, 15.03 mW
     - +54.0 (sign-off)
     - 0.00
     - +5.0 (sign-off)
     - 0
     - 0
     - 6,819 (sign-off)
     - `layouts-2.0 <layouts-2.0.rst>`_
   * - top-24
     - top
     - 740eeb2; working build, ``make layouts THREADS=8`` on channel-15
     - release 2.0's RTL to GDS: SRAM gates by set roles, synthesis gates, spare cells; sign-off FAIL on clock slew, slew, levels and record, mutants open, 25 checks pass; 161.06 mW; flat timing passes; block skew 109.5 ps at SS and the reset X-check fail
     - +26.5 (sign-off); flat +5.9
     - 0.00
     - +5.0 (sign-off); flat +1.8
     - 0
     - 0
     - 3,625 (sign-off)
     - `layouts-2.0 <layouts-2.0.rst>`_
   * - channel-16
     - channel
     - 1845345 (one-butterfly mend, SRAM derate of b8a5a0c); working build, ``make layouts THREADS=8``
     - RTL to GDS and views from the mended RTL; sign-off PASS with ``--record``, 27 checks; 15.08 mW; no slew pin over the limit
     - +47.9 (sign-off)
     - 0.00
     - +9.6 (sign-off)
     - 0
     - 0
     - 6,824 (sign-off)
     - `layouts-2.0-mended <layouts-2.0-mended.rst>`_
   * - top-25
     - top
     - 1845345; working build, ``make layouts THREADS=8`` on channel-16
     - RTL to GDS with the SRAM derated 1.60 late and 0.67 early; sign-off OPEN on slack (estimate), clock slew at TT and mutants; 161.84 mW; flat timing misses setup at SS (bank read -71.0 ps, estimate); block skew and reset X-check pass; hand-off views 28 of 28
     - -37.6 (sign-off, estimate); flat -71.0
     - -0.38
     - +5.5 (sign-off, SS); flat +8.0 at FF
     - 0
     - 0
     - 3,787 (sign-off)
     - `layouts-2.0-mended <layouts-2.0-mended.rst>`_
   * - top-26
     - top
     - 67b20fb (clock leaves taken by what they drive, gated branches included); working build, ``make layouts THREADS=8`` on channel-16
     - top from its floorplan (same inputs as top-25) to GDS; sign-off OPEN on slack (estimate) and mutants, the clock check passes (worst register clock pin 32.9 ps at TT, top-25 74.06 ps); 161.88 mW; flat timing misses setup at SS (bank read -71.2 ps, estimate); hand-off views 28 of 28
     - -44.9 (sign-off, estimate); flat -71.2
     - -0.20
     - +8.9 (sign-off, SS); +7.6 at FF
     - 0
     - 0
     - 3,802 (sign-off)
     - `clock-leaves-top-26 <clock-leaves-top-26.rst>`_
   * - top-27
     - top
     - 0a421ab and 0ea5235 (ECO passes judged after their own routing); working build, ``make layouts THREADS=8``, channel-16 rebuilt from RTL (same files)
     - top from synthesis to the ECO stage's first pass, top-26's rows again (route -31.1 ps, first pass -44.8 ps at SS); the second pass crashed OpenROAD (signal 11 in the setup repair), so the layout did not finish; no sign-off of it
     - -44.8 (ECO stage, first pass)
     - -0.20
     - +7.6 (ECO stage, FF)
     - 0
     - 0 (ECO routing)
     - n/r
     - `eco-passes-top-27 <eco-passes-top-27.rst>`_
