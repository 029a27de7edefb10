Top: trial placement
====================

The top could not be synthesized from the committed RTL at first, because
the flow's default Yosys front end rejects ``assert ... else $error(...)``.
This trial ran the same ORFS steps on a build copy with those lines removed,
with channel views from channel-5, at 4 threads (11 minutes, of which
global placement took 484 s). The flow now reads the RTL with Yosys-slang,
which drops assertions, so later runs use the committed RTL.

The floorplan script derived a die of 440.64 x 298.08 um with a 75.6 um
crossbar band. It estimated 1,212 nets across the centre cut of the band;
1,223 were measured after global placement, against 1,240 allowed at 60% of
the M4 and M6 tracks. The CI checks and the floorplan check passed: pin
order, plain channels of 10.37 um, SRAM pairs MY/R0 facing 16.00 um gaps,
keep-outs and chains.

::

   u_sequencer/u_frame_groups/cap_en_q[0] -> u_channel0/mem_wr_en (bdd_channel) 423 ps
     -> u_xbar ... -> u_bank3/set_q[0]/D                               slack -692 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS at global placement
     - -692 ps / -915 ns
   * - hold at FF
     - -8.9 ps
   * - top cells
     - 23,440 (17,000 planned)
   * - SLVT
     - 0%

The worst path runs through the channel's combinational write port, the
same cause as in the channel runs. The crossbar is placed as one cluster in
the middle of the band; per-bank regions are the next floorplan change.
Not run: flat timing of the bank read, address and write paths with the
channel netlist (review finding R8), global route overflow (R9).

.. image:: pictures/top_trial_gp.png
