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
