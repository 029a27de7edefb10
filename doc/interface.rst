Gueret-BDD interface
====================

``bdd_top`` takes four sensor links, finds the Bragg disks of each complete
frame and sends up to 16 peak records per pattern on a valid/ready port. The
host programs it over APB: run control, threshold, power and the template
spectrum. This document gives everything seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - forwarded link clocks, 400 MHz
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 4
     - ``rx_clkn``, both edges
     - link lanes
   * - ``rx_frame0`` .. ``rx_frame3``
     - in
     - 1
     - ``rx_clkn``, both edges
     - frame marker
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - link resets, active low
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 450 MHz to 1.06 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``pk_valid``
     - out
     - 1
     - ``core_clk``
     - record offered
   * - ``pk_data``
     - out
     - 64
     - ``core_clk``
     - record
   * - ``pk_ready``
     - in
     - 1
     - ``core_clk``
     - record accepted when high with ``pk_valid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 15
     - each chain's clock
     - scan chains

Links
-----

Link ``n`` carries sensor quadrant ``n``: sensor rows ``64 (n >> 1)`` to
``+63`` and columns ``64 (n & 1)`` to ``+63``, in raster order, one 8-bit
count per ``rx_clkn`` cycle. Lane ``i`` carries bit ``i`` of the count at the
rising edge and bit ``i + 4`` at the following falling edge. ``rx_framen`` is
sampled at both edges and is high at both for every pixel of a frame. Data
and marker are valid from 450 ps before to 450 ps after every edge at the
pins.

A frame is the run of cycles in which the marker is high at the rising edge.
Its start tag is sent at the first such cycle, its end tag at the first cycle
with the marker low again. The frame is good when it has exactly 4,096
pixels, both samples of the marker agreed in every cycle of the frame (and
at the closing edge), and no pixel was lost. Pixels beyond the 4,096th are
discarded. The channel bins 2x2: binned point ``(R, C)`` of the 64x64 frame,
with ``R = 32 (n >> 1) + y`` and ``C = 32 (n & 1) + x``, is the sum of the
four quadrant pixels ``(2y, 2x)``, ``(2y, 2x+1)``, ``(2y+1, 2x)`` and
``(2y+1, 2x+1)``.

After a link or core reset the link is down until it sees the marker low and
then high: pixels of a frame already running are discarded. A stopped
``rx_clk`` in mid-frame leaves its group to the time-out, and an end tag
that arrives after its group has closed is ignored. A group is accepted or
refused once, at its first start tag. A link reset asserted while the
link's group is open drops the group, even after that link's own end tag.

Frames of the four links are grouped into one pattern as the plan's frame
groups describe. Each group takes the next frame number, whether it is kept
or dropped, so one sensor frame advances the number once. A group is
dropped, and counted once in DROPS, when no frame set is free at its first
start, when a link misses it, restarts within it, ends it bad, or is reset
during it, or when it is not complete 16,384 ``core_clk`` cycles after its
first start.

Core clock range
----------------

``core_clk`` may run at any rate from 450 MHz up to 1.06 GHz, and the
timing of the ports is met at 1.06 GHz. Below 1.06 GHz:

- A pattern takes the same number of ``core_clk`` cycles, so the pattern
  rate falls with the clock (28,342 cycles in the workload run of
  release-1.1, 63 us at 450 MHz).
- The group time-out stays 16,384 ``core_clk`` cycles and is longer in
  time (36.4 us at 450 MHz).
- A group that finds no frame set free at its first start is dropped and
  counted in DROPS, as at the full rate.
- A link's frames must start at least 9,800 ``core_clk`` cycles apart.
  Frames can follow each other with one idle cycle between them down to
  957 MHz, and at 450 MHz the starts of one link must be at least 21.8 us
  apart. A start that comes sooner is taken as a restart and its frame is
  lost without a frame number.

Every link delivers its frames intact over this range: the link FIFO never
holds more than seven of its eight entries.

Peak records
------------

A processed pattern gives between 1 and 16 records, strongest first, the
last one flagged. A pattern with no candidate gives one record with EMPTY
and LAST set and every other field but FRAME zero.

From release 1.3, the last record of a pattern that had more than 16
candidates also has MORE set, so that the host can tell a full list from a
cut one. MORE is 0 in every other record, in the last record of a pattern
with 16 candidates or fewer and in the EMPTY record. A peak on a quarter
boundary is one candidate, as it gives one record. Releases up to 1.2 leave
bit 35 at 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:48
     - FRAME
     - frame number of the group, modulo 65,536. The first group after a
       core reset is frame 0
   * - 47:44
     - RANK
     - 0 for the strongest peak
   * - 43
     - LAST
     - last record of the pattern
   * - 42
     - EMPTY
     - pattern had no candidate
   * - 41:36
     - EXP
     - map exponent ``e``
   * - 35
     - MORE
     - more than 16 candidates, set in the last record only (from
       release 1.3)
   * - 34:32
     - reserved
     - 0
   * - 31:24
     - ROW
     - refined row in quarters of a binned pixel, 0 to 255
   * - 23:16
     - COL
     - refined column in quarters of a binned pixel, 0 to 255
   * - 15:0
     - VALUE
     - map mantissa ``m`` at the integer peak; the peak value is
       ``m 2^EXP``

``pk_valid`` stays high until the record is accepted, and only a core
reset drops it. ``pk_data`` is stable while ``pk_valid`` is high and
``pk_ready`` low.
Records are buffered in a four-entry queue; while it is full, refinement of
the next peak waits, and the pattern's sets stay busy until its last record
has been accepted. Capture goes on meanwhile.

Registers
---------

All registers are 32 bits wide. Reads of unused bits return 0. An access to
an address not listed ends with ``apb_pslverr``; a write there changes
nothing and a read returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 RUN: start patterns while set
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x3 (core in reset at power-up)
     - bit 0 HALTED, bit 1 CORE_RESET, bit 2 TEMPLATE_LOST (write 1 to clear)
   * - 0x008
     - THRESHOLD
     - RW
     - 0
     - peak threshold in map units, bits 31:0
   * - 0x00C
     - POWER
     - RW
     - 0
     - bits 6:0 ``k``, power ``p = -k/64``; a write above 64 stores 64
   * - 0x010
     - FRAMES
     - RO
     - 0
     - bits 15:0 frame groups opened
   * - 0x014
     - DROPS
     - RO
     - 0
     - bits 15:0 frame groups dropped
   * - 0x018
     - PATTERNS
     - RO
     - 0
     - bits 15:0 patterns completed, counted when the pattern's last
       record is accepted
   * - 0x01C
     - CYCLES
     - RO
     - 0
     - ``core_clk`` cycles of the last pattern, from its start to the
       acceptance of its last record
   * - 0x020
     - TADDR
     - RW
     - 0
     - bits 11:0 template point address: tile ``32 tr + tc`` in bits 11:2,
       point ``2i + j`` in bits 1:0
   * - 0x024
     - TDATA
     - WO
     -
     - template point at TADDR, real part bits 15:0, imaginary part 31:16

The slave takes each access in its setup phase (``apb_psel`` high) and
answers in the next ``pclk`` cycle, so an access has no wait state unless a
case under Conflicts below gives one. ``apb_pready`` is high for that one
cycle, with ``apb_pslverr`` when the access fails. ``apb_penable`` and
``apb_paddr[1:0]`` are not decoded. ``apb_prdata`` holds the read value, or
0 for a write, from the cycle of ``apb_pready`` until the next response.

HALTED is RUN clear and no pattern in progress; it reads 1 while the core
is in reset. A write to a read-only register changes nothing and ends
without an error; TDATA reads return 0. POWER compares the whole written
value with 64. TADDR wraps from 4,095 to 0. CYCLES counts both the cycle in
which the pattern takes its sets and the cycle in which its last record is
accepted. CORE_RESET is the core
domain's reset as seen in ``pclk``. The counters and HALTED are copied from
``core_clk`` to ``pclk`` continuously and may lag the core by up to 100 ns.
CTRL, THRESHOLD and POWER are copied into the core continuously and reach
it within 60 ns of the write. THRESHOLD and POWER are taken into the
pattern's shadow registers when the pattern starts, so a write mid-pattern
acts from the next pattern on.

The template point at TADDR holds the template spectrum at frequency
``(bitrev6(2tr + i), bitrev6(2tc + j))``, scaled so that 16384 is 1.0; the
hardware conjugates it.

Conflicts and their outcomes
----------------------------

Requests meet on one register, macro or set in the cases below. Each row
gives the outcome, or states that the order is free. Rows about the macros
cannot be reached from the ports: they state what the schedule guarantees,
and the crossbar's assertions check it in every simulation.

Registers and the template load:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TDATA write while HALTED is 0 or CORE_RESET is 1
     - ends with ``apb_pslverr`` and no wait state; nothing is stored and
       TADDR does not move
   * - TDATA write while halted
     - stored in the staging tile, TADDR increments; the write of point 3
       sends the four staged points to the template macro as one tile
   * - TDATA point 0, 1 or 2 write while the previous tile is in transfer
     - no wait state; the transfer carries its own copy of the tile
   * - TDATA point 3 write while the previous tile is still in transfer
     - wait states until that transfer ends, at most four ``pclk`` cycles,
       then as above
   * - TDATA write after RUN is set but before HALTED reads 0
     - accepted on the bus. If the core has started a pattern when the
       tile arrives, the tile is not written and TEMPLATE_LOST is set, so
       the template must be loaded before RUN is set
   * - TADDR write while a tile is in transfer
     - order free; the transfer keeps the address it was sent with
   * - CTRL write while a tile transfer is in progress
     - wait states until the transfer ends, at most four ``pclk`` cycles, so
       a pattern never starts before the last tile is in the template
   * - core reset during a tile transfer
     - the tile may or may not be written, and TEMPLATE_LOST is set if it
       was not. A point 3 write waiting on the transfer ends with
       ``apb_pslverr`` once CORE_RESET is 1, and is stored as usual if the
       transfer ends first
   * - CTRL write waiting on a tile transfer when the core reset asserts
     - the write completes without an error once the transfer ends or is
       abandoned. TEMPLATE_LOST is set if the tile was not written
   * - ``presetn`` during a tile transfer
     - the tile may or may not be written, and the reset clears
       TEMPLATE_LOST, so the template must be loaded again
   * - STATUS write of 1 to bit 2 in the cycle in which a tile is lost
     - TEMPLATE_LOST stays set
   * - THRESHOLD or POWER written, then RUN set
     - in order: both reach the core in the same copy as RUN or an earlier
       one, so the first pattern uses the new values
   * - THRESHOLD or POWER written during a pattern
     - takes effect at the next pattern start
   * - RUN cleared during a pattern
     - the pattern completes; no new pattern starts; HALTED rises after the
       last record is accepted
   * - two status registers read in successive accesses
     - each read returns the latest copy, so the two may come from
       different copies; the registers of one copy are consistent
   * - any access after ``presetn`` rises or after the core leaves reset
     - wait states until the first status copy has arrived, at most 10
       ``pclk`` cycles after the later of the two resets ends, then normal

Frames and sets:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frames while RUN is clear
     - up to two good frames wait as ready, since one set must stay free as
       the work set. Later frames find no free set and are dropped and
       counted
   * - frame start while no set is free
     - the group is opened, numbered and dropped
   * - two link frames of one group arrive in any order, or in one cycle
     - the order is free; the group waits for all four ends or its time-out
   * - capture word and a pattern's access to the same bank
     - the capture word waits for the stall cycle, in which all four
       channels hold; the capture set is never one of the pattern's sets
   * - ``pk_ready`` low
     - records wait in the queue; then refinement waits; frames that find no
       free set are dropped

Memories (not reachable from the ports):

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two channels on one bank in one cycle
     - never scheduled: the bank skew puts four lockstep channels in four
       banks, and irregular phases use the rotating slot. There is no
       arbiter, and the crossbar's assertion fails if it happens
   * - two reads of one bank in one cycle, in different sets
     - never scheduled; the bank's single set select is asserted on
   * - a tile write and channel reads of the template macro
     - the core writes a tile only while halted, when no pattern reads the
       template; a tile that arrives later is not written (see above)
   * - a tile write and a capture write in one bank in one cycle
     - both are done: they go to different macros with their own address
       and data
   * - a channel write into the template set
     - never issued; the crossbar's assertion fails if it happens

Resets
------

Each reset is asynchronous at its pin and reaches the logic through a
two-flop synchronizer in every domain that it clears, so it asserts and
deasserts on clock edges there. Its clocks must run for its minimum length.
No port accepts a transfer while the logic behind it is in reset:
``pk_valid`` is low, ``apb_pready`` is low, and link data are discarded.
``pk_valid`` stays low until the first pattern after the reset produces a
record. A link word is in the link FIFO from the rising ``rx_clk`` edge that
writes it until about four ``core_clk`` cycles later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length, clocks running
   * - ``core_rst_n``
     - sequencer, sets, channels' core side, link FIFOs and tile writers (both
       sides), sorter, refinement, peak queue, core side of the APB crossing,
       counters; ``pk_valid`` is forced low at once, without a clock
     - SRAM contents, APB registers
     - 8 ``pclk`` cycles (80 ns), which covers 16 ``core_clk`` and 8
       ``rx_clk`` cycles
   * - ``rx_rst_nn``
     - link ``n``'s capture and binning, both sides of its FIFO, its tile
       writer; the group that link ``n`` is in is dropped
     - everything else
     - 8 ``rx_clkn`` cycles and 8 ``core_clk`` cycles
   * - ``presetn``
     - APB registers (RUN, THRESHOLD, POWER, TADDR, TEMPLATE_LOST), the
       staging tile, both sides of the APB crossings; ``apb_pready`` is
       forced low at once
     - core state; the core keeps its copies of THRESHOLD and POWER until the
       first copy after the reset
     - 8 ``pclk`` cycles

After a reset ends, the logic it cleared leaves reset within three cycles of
each of its clocks. An APB access in the first ``pclk`` cycle after
``presetn`` rises waits (``apb_pready`` low) until the APB logic is out of
reset, then completes normally.
