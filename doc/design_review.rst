Design review
=============

The plan was reviewed twice, each time from the requirements and the plan
alone, and its power recovery for release 2.0 once more, by working concrete cases through it. Each finding below has its failing case, its severity, the fix now in
the specification (or the reason for none) and the test or run that covers
it. Test names are runs of ``tb/bdd_tb.v`` (``+test=NAME``) unless another
file is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Asynchronous links and a set freed at an arbitrary time capture one
       pattern from two probe positions; a long frame commits before its
       length error is known.
     - high
     - Start and end tags through each link FIFO, verdict with the end tag,
       at most 4,096 pixels forwarded, frame groups opened once for all four
       links and committed only when all four ends are good.
     - ``link_errors``; ``tests/link`` (short, long, marker disagreement);
       ``tests/top_ctrl`` (group rules)
   * - R2
     - Offsets of 1/8 and 3/8 never sample the peak pixel, so a symmetric
       peak reports a position set by rounding noise.
     - medium
     - Per axis offsets (-1/4, 0, +1/4, +1/2) or (-1/2, -1/4, 0, +1/4) by the
       larger neighbor, positions in quarter pixels.
     - ``offsets``; ``model/test_model.py``
   * - R3
     - A template reload under load mixes templates within a pattern; a
       write with the core in reset hangs the bus; a threshold written
       mid-pattern splits a pattern.
     - high
     - RUN bit, template writes only while halted and out of reset, whole
       tiles from a staging register, ``apb_pslverr`` otherwise; threshold and
       power shadowed at pattern start.
     - ``template_regs``; ``tests/top_mem``
   * - R4
     - A half-pixel peak samples lower than a weaker integer peak but refines
       higher, so records would not come out strongest first.
     - medium
     - Rank, order and value are the sorter's map value at the integer
       peak; only the position is refined.
     - ``rank_lowthr`` (its first case)
   * - R5
     - A reset of one link domain alone corrupts the Gray pointers or
       re-reads stale entries of the link FIFO.
     - high
     - Both FIFO sides and the tile writer held in reset by either domain's
       reset; link down until the first start tag; overflow marks the frame
       bad; minimum reset lengths in cycles of every clock.
     - ``resets_alone``, ``resets_min``; ``tests/link``
   * - R6
     - A register behind a closed clock gate keeps its power-up value through
       reset; ``pk_valid`` keeps it while ``core_clk`` is stopped.
     - medium
     - The clock gate opens while its domain is in reset; ``pk_valid`` and
       ``apb_pready`` forced low by the raw reset.
     - gate-level runs of the sign-off (random and all-ones starts); the
       four-state reset simulation
   * - R7
     - A low threshold on a whitened map gives up to four candidates a cycle
       into a sorter that takes one, so candidates are lost.
     - medium
     - ``cand_`` with valid and ready, NMS waits in its own channel, NMS and
       sort budgeted at 1,100 cycles.
     - ``rank_lowthr`` (its second case); ``tests/nms_refine``
   * - R8
     - Eight RVT gates after the macro miss the one-cycle bank read at SS by
       up to 120 ps.
     - high
     - Four logic levels in the select tree, read trunks on M6, SRAM clocks
       up to 80 ps early within the block skew.
     - flat placed timing (``make flat-timing-placed``, run top-11): bank
       read -29.7 ps, requests -0.7 ps at SS with ideal clocks. The top's
       designed tree holds the SRAMs ahead of its registers and the
       registers at the channels' registers. The channel's read-data port
       registers moved to a clock branch of their own (channel-14), which
       took their hold buffers from about four a bit to one. Routed flat
       timing of top-16 with channel-14 reads the bank read at -23.4 ps
       and the requests at -18.8 ps at SS (top-15: -59.5 and -10.5 ps),
       while sign-off through the channel views passes at +3.2 ps. The
       top's ECO (three rounds of setup repair at 35 ps margin, then a
       full detailed route) took them to +2.4 ps and -2.8 ps on top-17.
       A flat repair after the ECO now times these paths flat and moves
       the top's cells on them to faster threshold voltages (plan, "Paths
       across the channel edge"): run top-23 reads the bank read at
       +13.9 ps and the requests at +10.6 ps at SS. No request register
       was added
   * - R9
     - A 42 um crossbar band carries about 1,350 wires across a vertical cut
       against 1,148 tracks after derate.
     - high
     - Read trunks over the SRAM row on M6; band sized from its cut count,
       about 50 um.
     - top global route (run top-13): no overflow on any layer, M4 at
       13.7% and M6 at 16.9%; ``scripts/check_floorplan.tcl`` on top-11:
       1,182 nets across the 85.3 um band's centre cut, 1,400 allowed
   * - R10
     - Separate hybrid multipliers would need about 7,500 cells against
       3,500.
     - medium
     - The hybrid's multiplies run on the butterfly multipliers; the hybrid
       phase takes 1,024 cycles.
     - cell report by unit at the first synthesis
   * - R11
     - The locked cell ceilings, SRAM power and period were claimed too
       loose.
     - medium
     - None: the ceiling is twice each estimate because synthesis settings
       move the count by half; each SRAM counts at least 4 mW; 943 ps is not
       slower than 1.06 GHz.
     - the sign-off runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A link reset or a stopped ``rx_clk`` in mid-frame leaves a group
       open, so the next frame's end completes it with a mixed frame, or
       capture hangs.
     - high
     - A link reset marks its group bad, and every group closes 16,384
       cycles after it opened; a restart within a frame marks it bad.
     - ``link_errors``; ``tests/top_ctrl``
   * - S2
     - A start that finds no free set drops the frame, and a start of the
       same frame on another link opens a second group, so one sensor frame
       advances the frame number twice.
     - high
     - A group is opened and numbered at each frame's first start, whether
       or not a set is free, and other links join it within 5 us; a restart
       within 9.2 us of a link's previous start opens nothing.
     - ``link_errors``; ``tests/top_ctrl``
   * - S3
     - A link reset through a synchronizer that clears asynchronously
       changes core-side registers inside their setup window and breaks the
       lockstep of the four channels.
     - high
     - Every reset synchronizer is two plain flops, so every reset asserts
       and deasserts on a clock edge of the domain it clears; the core reset
       is synchronized once at the top for all channels.
     - ``resets_min``; ``tests/link``
   * - S4
     - A core reset makes ``apb_pready`` wait, against the rule that a
       template write ends at once with an error, and a reset in mid-transfer
       hangs the bus until ``presetn``.
     - high
     - ``apb_pready`` is generated in ``pclk`` only; a waiting access ends
       with ``apb_pslverr`` when the synchronized core reset is seen; both
       sides of every APB crossing are cleared by either reset.
     - ``template_regs``; ``tests/top_mem``
   * - S5
     - 16-bit points without a scaling rule overflow at 8 counts per pixel,
       and halving in every stage loses a low-dose pattern's peaks.
     - high
     - A block exponent for every pass, shared by the four channels through
       the sequencer, with rounding and saturation defined; threshold and
       peak value in units of the map exponent.
     - ``boundary_lowdose_empty``; ``model/test_model.py``
   * - S6
     - Clearing RUN during a pattern lets the host load a template while the
       pattern still reads it.
     - high
     - HALTED is RUN clear and no pattern in progress, synchronized to
       ``pclk`` and readable; template writes are refused until then.
     - ``template_regs``

Power recovery review
---------------------

This review covered the plan's clock gates for power, the spare cells, the
top tree's separate SRAM chain and the channel outline derived again at
58%, with the RTL and flow scripts that they name.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Synthesis gated the 128 read-data port registers (``u_ctrl/data_q``)
       on ``!hold_late``, and the read-data branch then moved their clock
       pins off the gate, so they loaded in every cycle and took the
       macro's unknown word in the cycle after a hold.
     - high
     - The registers keep their load muxes (``BDD_CLOCK_GATE_OFF``), and the
       read-data branch stops with FLW-957 on a register clocked through a
       gate.
     - FLW-957 seen on the channel's placed database of the first build;
       gate-level runs on the final channel netlist (sign-off gatesim)
   * - P2
     - The spare flops, with their clocks tied low, failed the flow's own
       checks at global placement (70 unclocked register pins, 70 flops
       without scan).
     - high
     - Both checks leave out flops named as spares whose clock is on their
       group's tie net, and count them.
     - ``make channel-ci`` in CI
   * - P3
     - Rounding the SRAM lead to the nearest chain buffer allowed up to
       43.5 ps, which with release 1.3's other terms comes to about 100.6 ps
       of skew over the block against the limit of 100 ps.
     - medium
     - The chain grows until the lead is at most ``BDD_SRAM_EARLY`` (30 ps),
       and the tree stage stops with FLW-963 if the SRAM pins come later
       than the top's registers.
     - ``make clock-report``
   * - P4
     - The gates stood below the macros, 85 um from the clock pins at the
       macros' north ends, so each gated net was a long wire, not a stub.
     - low
     - Each gate stands in the pair's gap beside its macro's clock pin, and
       its enable register beside it (``flow/bdd_top/pre_cts.tcl``).
     - the top's clock tree stage
   * - P5
     - The plan still gave the old channel outline of 99.792 x 119.88 um.
     - low
     - The RTL freeze section gives release 2.0's derivation.
     - ``doc/plan.rst``

The review found no access that falls in a cycle with its macro's clock
closed: capture writes, template writes, pattern starts, pass changes,
NMS and refinement, holds, stalls, the release, a core reset alone and the
``slow_core`` rate were worked through. The gates open in shift and in
reset, and the synthesis gates keep every synchronous reset.

