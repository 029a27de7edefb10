Gueret-BDD plan
===============

Gueret-BDD finds Bragg disks in 4D-STEM diffraction patterns. A 128x128
counting sensor reads out in four quadrants, each on its own
source-synchronous link into one of four identical channel partitions
(``bdd_channel``, instances ``u_channel0`` to ``u_channel3``). A channel
captures its link, bins 2x2 and crosses into ``core_clk``. The four channels
then run, in lockstep, a banked 64x64 FFT, a hybrid correlation against the
probe template, the inverse FFT and 3x3 non-maximum suppression. The top
(``bdd_top``) keeps the 16 strongest peaks, refines each to a quarter pixel
with an upsampled DFT evaluated as kernel multiply-accumulates on the
channels' butterflies, and sends them out as 64-bit records.

What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``). This document is the implementation specification:
the arithmetic that the reference model and the RTL share bit for bit, the
schedule, the interfaces between units, the floorplan and the clocking.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Cells (estimate)
     - Notes
   * - partition
     - ``bdd_channel``
     - 26,000 each
     - hardened once, placed four times, R0
   * - top
     - ``bdd_top``
     - 17,000 own
     - 16 SRAM macros, four channel macros

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - datapath, SRAMs, sequencer, sorter, peak port
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the channel)
     - 2.5 ns, DDR
     - link capture and binning
   * - ``pclk``
     - 10 ns
     - APB registers

Every pair of clocks is asynchronous. The modes are ``func`` and ``shift``;
in ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock runs at
10 ns.

The channel parameter ``BUTTERFLIES`` (1 or 2, default 2) sets the number of
butterflies. It is set by its default only, since the channel is hardened.

Data flow
---------

A pattern passes through these operations. The channels run every operation
except NMS in lockstep, each on its own share of the tiles.

.. list-table::
   :header-rows: 1

   * - Operation
     - Passes
     - Reads
     - Writes
     - Cycles per pass
   * - capture
     - continuous
     - link
     - capture set
     - one tile word per 8 ``rx_clk`` cycles at most
   * - forward FFT, rows then columns
     - 12
     - source set
     - other set
     - 256
   * - hybrid multiply (``HYB_MUL``)
     - 1
     - source set and template
     - other set
     - 512
   * - hybrid scale (``HYB_SCALE``)
     - 1
     - source set
     - other set
     - 512
   * - inverse FFT, rows then columns
     - 12
     - source set
     - other set
     - 256
   * - NMS and sort
     - 1
     - map set, 18x18 tiles
     - candidates to the sorter
     - about 400
   * - refinement
     - 1 per kept peak
     - map set, 8 tile rows
     - partial grids to the top
     - at most 1,632

The forward FFT starts on the frame set F and ping-pongs with the work set
W. After 12 forward passes, two hybrid passes and 12 inverse passes (26
passes) the correlation map ends in F. NMS and refinement read F.

Frame sets and memory map
-------------------------

Sixteen ``fakeram_256x128`` macros (single port, 218 ps clock to output,
typical view only) stand behind ``bdd_sram_256x128``. Bank ``b`` (0 to 3)
holds one macro of each frame set (sets 0, 1 and 2) and one template macro
(set code 3).

A word is a 2x2 tile of complex points. Tile ``(tr, tc)``, with ``tr`` and
``tc`` from 0 to 31, holds map points ``(2tr+i, 2tc+j)`` for ``i, j`` in
{0, 1}. Point ``(i, j)`` takes word bits ``[32(2i+j)+31 : 32(2i+j)]``, the
real part in the low 16 bits and the imaginary part in the high 16 bits, both
two's complement.

Tile ``(tr, tc)`` lies in bank ``(tr + tc) mod 4`` at address
``8 tr + floor(tc / 4)``. Four channels that read four tile rows ``4k + c``,
or four tile columns, at the same column (row) index always hit four
different banks.

Each set has a state: free, capture (armed or owned by a frame group), ready
(a committed frame) or busy (frame or work set of the running pattern). At
most one set is in capture. Whenever no set is in capture and one is free,
that one is armed, unless a set is already ready and no other set would stay
free: the pattern that takes the ready set needs a free one as its work set,
so while RUN is clear at most two frames wait and later frames are dropped
and counted. A pattern starts when the sequencer is running, a set is
ready and a set is free: the ready set becomes F and the free set W. Both
return to free when the pattern's last record has been accepted at the peak
port. Three sets suffice because capture never waits for more than one
pattern.

The template macros hold the template spectrum in the same tile order, and
in the order in which the forward FFT leaves its output (bit-reversed rows
and columns, see below).

Fixed-point arithmetic
----------------------

This section defines every stage to the bit. The reference model
(``model/bdd_model.py``) and the RTL implement it as written. All values are
two's complement integers. The notation:

- ``sat16(v)`` clamps to [-32768, 32767].
- ``rnd(v, s)`` is ``v`` for ``s = 0`` and ``floor((v + 2^(s-1)) / 2^s)``
  for ``s > 0``.
- ``cmul(x, w, s)`` of complex ``x`` and ``w`` is
  ``(sat16(rnd(xr wr - xi wi, s)), sat16(rnd(xr wi + xi wr, s)))``, with the
  products and sums exact.
- ``neg16(v)`` is ``sat16(-v)``.

Twiddles
~~~~~~~~

For ``k`` from 0 to 31, ``C(k) = floor(16384 cos(2 pi k / 64) + 0.5)`` and
``S(k) = floor(16384 sin(2 pi k / 64) + 0.5)``. The forward transform uses
``w = (C(k), -S(k))`` and the inverse ``w = (C(k), S(k))``. ``C(0)`` is
16384 and fits in 16 bits.

Block exponent
~~~~~~~~~~~~~~

Every pass after the first shifts its inputs right by ``s`` (0, 1 or 2)
before it computes: ``a_s = rnd(a, s)`` on the real and imaginary parts of
every point that it reads from a frame set (not on the template). The shift
comes from the outputs of the previous pass, over all four channels:

- level 2 if any real or imaginary part written is at least 16384 or below
  -16384,
- else level 1 if any is at least 8192 or below -8192,
- else level 0.

Each channel reports its own level when its pass is done
(``seq_scale``), and the sequencer applies the largest of the four to the
next pass. The first forward pass uses ``s = 0``, since binned counts are at
most 1,020. With the inputs of a pass below 2^13, no butterfly output can
leave 16 bits, so ``sat16`` never acts in the FFT; it stays in the
definition so that every input has a defined result.

The map exponent ``e`` is the sum of the shifts applied by the 12 inverse
passes (the first of them comes from the level of ``HYB_SCALE``'s output).
NMS and refinement read the last inverse pass's output without a shift, so
its level is not used. A map point with mantissa ``m`` has the value
``m 2^e``. Threshold and peak value are in these units.

Note that ``rnd`` rounds halves up, so every shift adds a small positive
bias, which the transforms collect in row 0 and column 0 of the map (up to
about 260 counts after the forward and inverse transforms in the model's
cases). It caused no false candidate in any case; rounding halves to even
would remove it at the cost of a wider rounding stage.

FFT passes
~~~~~~~~~~

A row pass transforms along the column index of every point row; a column
pass along the row index of every point column. ``p`` is the point index
along the transform, ``d`` the butterfly distance.

- Forward pass ``s`` (0 to 5, rows first, then columns) is decimation in
  frequency with ``d = 32 >> s``. For every ``p`` with ``p mod 2d < d``,
  ``a`` at ``p`` and ``b`` at ``p + d``, ``k = (p mod d) << s``:
  ``A = (sat16(a_r + b_r), sat16(a_i + b_i))`` and
  ``B = cmul((sat16(a_r - b_r), sat16(a_i - b_i)), w(k), 14)``, where ``a``
  and ``b`` are the shifted inputs. ``A`` is written at ``p`` and ``B`` at
  ``p + d``. After the six row and six column passes point ``(r, c)`` holds
  the spectrum at frequency ``(bitrev6(r), bitrev6(c))``.
- Inverse pass ``s`` (0 to 5, rows first, then columns) is decimation in
  time with ``d = 1 << s`` and ``k = (p mod d) << (5 - s)``:
  ``t = cmul(b, (C(k), S(k)), 14)``, ``A = a + t``, ``B = a - t``, each part
  through ``sat16``. The output is in natural order.

Neither direction divides by 64; the block exponent takes the growth.

Hybrid correlation
~~~~~~~~~~~~~~~~~~

``HYB_MUL`` multiplies each shifted spectrum point ``f`` by the conjugate of
the template point ``T`` at the same place:
``P = cmul(f, (T_r, neg16(T_i)), 14)``. The template is scaled so that 16384
is 1.0.

``HYB_SCALE`` reads ``P`` (shifted by its own block exponent) and scales it
by its magnitude raised to ``p = -k/64`` (``k`` from the POWER register, 0
to 64), normalized so that a point of magnitude 4096 is unchanged:

1. ``a = |P_r|``, ``b = |P_i|``; ``mag = max(a, b) + (min(a, b) >> 2) +
   (min(a, b) >> 3)``.
2. If ``mag = 0``, ``H = (0, 0)``.
3. ``n = floor(log2 mag)``, ``f = floor(mag 2^6 / 2^n) - 64`` (six fraction
   bits), ``L = 64 n + f``.
4. ``X = k (768 - L)``, ``E = floor((X + 32) / 64)``, ``ei = floor(E / 64)``,
   ``ef = E - 64 ei``, ``g = 16384 + 256 ef``.
5. ``H = cmul(P, (g, 0), 14 - ei)``.

For ``k = 0``, ``H = P``. For ``k = 64`` every point leaves with a magnitude
near 4096 (phase correlation). ``bdd_hybrid`` computes steps 1 to 4; the
multiply in step 5, and the one in ``HYB_MUL``, run on the butterfly
multipliers. With inputs below 2^13, ``ei`` lies in [-2, 12], so the shift
``14 - ei`` lies in [2, 16].

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

The map is real; NMS reads the real parts ``m``. Channel ``c`` owns the
quarter of rows ``32 (c >> 1)`` to ``+31`` and columns ``32 (c & 1)`` to
``+31``, and reads it with one halo row and column on every side. Indices
wrap modulo 64. A point is a candidate when all of these hold:

- ``m >= t``, where ``t = ceil(THRESHOLD / 2^e)`` (the sequencer sends ``t``
  as ``seq_threshold``, 17 bits, so the test is exact, and a negative ``m``
  never passes);
- ``m`` is greater than its neighbors at offsets (-1,-1), (-1,0), (-1,+1)
  and (0,-1);
- ``m`` is not less than its neighbors at offsets (0,+1), (+1,-1), (+1,0)
  and (+1,+1).

Equal neighbors are settled in raster order, so a point of a plateau is a
candidate when no equal neighbor comes before it, and every plateau that
does not wrap around the map gives at least one. A peak on a quarter
boundary is reported once, by the channel that owns the point. This follows
the cluster finders of "A Fast Algorithm to Find Clusters for L2CPS"
(section II, Algorithm), which combine clusters split at block edges, and of
"Development of Clustering Algorithm for Pixel Detectors for FPGA" (section
Algorithm), in which pixels that touch at a corner belong together: the halo
gives every channel its neighbors' edge points, and the strict and
non-strict comparisons settle ties without a combination step. With each
candidate the channel sends two direction bits: ``row_up`` is
``m(r+1, c) > m(r-1, c)`` and ``col_up`` is ``m(r, c+1) > m(r, c-1)``.

Sort
~~~~

The sorter keeps the 16 greatest candidates in the order: larger ``m``
first, then lower row, then lower column. The order in which candidates
arrive does not change the result.

From release 1.3 the sorter also holds a flag that a candidate arriving
with all 16 entries in use sets, whether it is kept or not. The flag
clears with the array and becomes MORE in the pattern's last record. It is
the patch of the first functional ECO (``eco/``, ``runs/eco-1.rst``), made
on release 1.2's routed top.

Refinement
~~~~~~~~~~

For a kept peak at ``(r0, c0)`` the grid offsets along each axis, in
quarters of a binned pixel, are (-1, 0, +1, +2) when the direction bit is
set and (-2, -1, 0, +1) otherwise. Grid index ``u`` (rows) and ``v``
(columns) run from 0 to 3 in that order.

The kernel is the real periodic sinc ``D(t) = sin(pi t) / (64 tan(pi t /
64))``, with ``D = 1`` at multiples of 64. ``Dq(q)``, for ``q`` from 0 to
255 in quarter steps (``t = q / 4``), is ``floor(16384 D(q / 4) + 0.5)``;
``Dq`` is exactly 16384 at ``q = 0`` and 0 at the other multiples of 4.
Indices of ``Dq`` are taken modulo 256.

For each row ``m`` owned by the channel (rows ``16c`` to ``16c+15``) and each
column offset ``ov``:

- ``W(m, v) = sum over n of Dq(4 (c0 - n) + ov) map(m, n)``, exact,
- ``W'(m, v) = sat16(rnd(W(m, v), 14))``.

For ``ov = 0``, ``W'(m, v) = map(m, c0)`` and no multiply is needed. Each
channel forms the partial grid
``Z_c(u, v) = sum over its rows m of Dq(4 (r0 - m) + ou) W'(m, v)``, exact;
for ``ou = 0`` only ``m = r0`` contributes, as ``16384 W'(r0, v)``. The top
sums the four partial grids, ``Z = sum Z_c``, and takes the first largest
``Z(u, v)`` (signed) in the order ``u`` major, ``v`` minor. The refined position is
``row_q = (4 r0 + ou) mod 256`` and ``col_q = (4 c0 + ov) mod 256``. The
record's value is the sorter's ``m`` at ``(r0, c0)``, not ``Z``.

``W`` needs 38 bits and ``Z`` 37 bits with sign; the RTL uses 40.

Bank schedule and stalls
------------------------

Row passes give channel ``c`` the tile rows ``4k + c`` (k from 0 to 7), in
the order k, then ``tc``. Column passes give it tile columns ``4k + c`` in
the order k, then ``tr``. For a butterfly distance of two points or more the
partner tiles are read in consecutive cycles; for a distance of one point
both partners lie in one tile. Hybrid passes use the row-pass order and read
the frame-set tile and the template tile in consecutive cycles. Since every
channel issues the same tile index in the same cycle, the four reads (and
the four writes) of a cycle hit four different banks of one set. Reads and
writes of one pass go to different sets.

NMS, refinement and capture use a rotating slot: in cycle ``n``, channel
``c`` may access bank ``(c + n) mod 4`` only. NMS and refinement count ``n``
in cycles in which the channels advance; capture counts every cycle. Both
counters clear with the core reset, which reaches every channel on the same
edge (the top synchronizes ``core_rst_n`` once).

Capture words share the channel's write port. A channel whose oldest capture
word lies in bank ``b`` raises ``seq_cap_req`` in cycle ``n - 2`` for a
cycle ``n`` with ``(c + n) mod 4 = b`` (``n`` counting every cycle). The
sequencer registers the OR of the four requests as ``seq_stall``, never in
two consecutive cycles, and each channel registers ``seq_stall`` once more
into its hold signal. In the hold cycle every processing register of every
channel keeps its value, no processing read or write reaches a macro (the
channel presents none at its ``mem_`` ports), and each channel whose oldest
word lies in bank ``(c + n) mod 4`` writes it. A read issued just before a
hold returns its data into a skid register at the read port, so to every
unit a read request returns its data exactly three advancing cycles after
the unit presented it (one cycle in the port register, one in the macro, one
in the read port register). The assertion in ``bdd_xbar`` fails on any two
accesses to one macro in one cycle.

Channel interface
-----------------

All ``seq_``, ``mem_``, ``cand_`` and ``ref_`` ports are in ``core_clk`` and
registered at their source. ``core_rst_n`` is synchronous to ``core_clk``
(the top's reset synchronizer drives all four channels).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_frame``
     - in
     - 1, 1, 4, 1
     - link, its asynchronous reset
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and synchronized core reset
   * - ``mem_rd_en``, ``mem_rd_set``, ``mem_rd_bank``, ``mem_rd_addr``
     - out
     - 1, 2, 2, 8
     - read request, one per cycle
   * - ``mem_rd_data``
     - in
     - 128
     - read data, two cycles after the request, into the port register
   * - ``mem_wr_en``, ``mem_wr_set``, ``mem_wr_bank``, ``mem_wr_addr``, ``mem_wr_data``
     - out
     - 1, 2, 2, 8, 128
     - write request, capture or processing
   * - ``seq_channel``
     - in
     - 2
     - channel index, tied at the top
   * - ``seq_start``
     - in
     - 1
     - one-cycle pulse: start the operation below. A start in a hold cycle
       takes effect in the next advancing cycle
   * - ``seq_op``
     - in
     - 3
     - 0 forward row, 1 forward column, 2 ``HYB_MUL``, 3 ``HYB_SCALE``, 4
       inverse row, 5 inverse column, 6 NMS, 7 refine
   * - ``seq_pass``
     - in
     - 3
     - pass number 0 to 5 within an FFT direction
   * - ``seq_shift``
     - in
     - 2
     - input shift of the pass
   * - ``seq_src_set``, ``seq_dst_set``
     - in
     - 2, 2
     - sets read and written (NMS and refine read ``seq_src_set``)
   * - ``seq_power``
     - in
     - 7
     - ``k`` of the running pattern
   * - ``seq_threshold``
     - in
     - 17
     - mantissa threshold ``t`` of the running pattern
   * - ``seq_peak_row``, ``seq_peak_col``, ``seq_peak_row_up``, ``seq_peak_col_up``
     - in
     - 6, 6, 1, 1
     - peak being refined
   * - ``seq_stall``
     - in
     - 1
     - hold in the next cycle
   * - ``seq_cap_en``, ``seq_cap_set``
     - in
     - 1, 2
     - write this link's frame into the capture set
   * - ``seq_done``, ``seq_scale``
     - out
     - 1, 2
     - pulse when the operation's last write, candidate or grid value is
       out, high for exactly one cycle and never in a hold cycle. The block
       exponent level of its outputs
   * - ``seq_cap_req``
     - out
     - 1
     - capture word waits for a stall
   * - ``seq_frame_start``, ``seq_frame_end``, ``seq_frame_good``
     - out
     - 1, 1, 1
     - pulses for start and end tags; the verdict with the end
   * - ``seq_link_reset``
     - out
     - 1
     - link reset as seen in ``core_clk``
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - 1, 1
     - candidate handshake
   * - ``cand_row``, ``cand_col``, ``cand_value``, ``cand_row_up``, ``cand_col_up``
     - out
     - 6, 6, 16, 1, 1
     - candidate
   * - ``ref_valid``, ``ref_index``, ``ref_data``
     - out
     - 1, 4, 40
     - partial grid value ``Z_c(u, v)`` with index ``4u + v``, 16 per peak
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - scan (chains stitched after synthesis)

The operation fields stay stable from ``seq_start`` until ``seq_done``. For
NMS the channels run independently, and ``cand_valid`` stays high with
stable fields until ``cand_ready``. For refinement the four channels deliver
their 16 ``ref_`` values in the same cycles.

Within the channel
~~~~~~~~~~~~~~~~~~

``bdd_channel_ctrl`` decodes the operation, owns the port registers, the
skid register and the hold, and muxes the read port, the write port and the
butterfly operands between the AGU, ``bdd_nms`` and ``bdd_refine``. Every
unit sees ``hold`` and keeps all its registers while it is high. A read
request presented by a unit in an advancing cycle returns its data, with a
valid strobe, three advancing cycles later. The top holds ``cand_ready`` low
and ignores ``ref_valid`` in hold cycles, so no transfer happens in one.

``bdd_butterfly`` takes two complex points ``a`` and ``b``, a twiddle or
operand ``w``, a shift and a mode (decimation in frequency, decimation in
time, plain multiply) and returns ``A`` and ``B`` after a fixed latency. It
also brings out the exact products ``xr wr - xi wi`` and ``xr wi + xi wr``
(33 bits) of its multiplier, so that ``bdd_refine`` can use one multiplier
as two real multiply-accumulates with ``x = (map, 0)`` and
``w = (Dq1, Dq2)``.

Frame groups
------------

The sequencer groups the four links' frames. The numbers below are in
``core_clk`` cycles.

- A start tag from a link whose last accepted start (one that opened or
  joined a group) is less than 9,728 cycles (9.2 us) old is a restart: it
  marks the link's group bad and opens nothing.
- Otherwise, if a group was opened less than 5,300 cycles (5 us) ago and the
  link has not joined it, the link joins it.
- Otherwise the start opens a new group, which takes the next frame number.
  The group is accepted when a capture set is armed and not owned; it then
  owns that set.
- An end tag belongs to the group that its link joined last. A bad verdict
  marks the group bad.
- A link reset seen in ``core_clk`` marks the group of every link in reset
  bad. It does not clear the link's restart window.
- A group closes when all four links have joined and ended, or 16,384
  cycles (15.5 us) after it opened. It commits when it is accepted, all four
  joined and ended with good verdicts, and nothing marked it bad; the set
  becomes ready. Otherwise the group is dropped and counted once, and its set
  is armed again.
- At most two groups are open. A start that would open a third closes the
  oldest first, as dropped.

``seq_cap_en`` of a link is high from the cycle after it joins an accepted
group until its end tag. The channel writes a tile word only while its
``seq_cap_en`` is high; the verdict of the end tag also requires that all
256 tile words of the quadrant were written.

Core clock range
----------------

The chip PLL can run ``core_clk`` below 1.06 GHz, for a lower speed grade,
at bring-up or with a sensor at a lower frame rate. Every count in the core
is in ``core_clk`` cycles, so a pattern takes the same number of cycles and
the pattern rate falls with the clock. Two things set the lowest rate: the
link FIFO must take a row burst without losing a point, and the frame-group
windows must still tell a new frame from a restart.

Link FIFO
~~~~~~~~~

The figures below are for ``rx_clk`` at 400 MHz (2.5 ns).

- A link pushes binned points only during the second sensor row of each
  binned row, one every two ``rx_clk`` cycles (5 ns), 32 in 160 ns. Every
  second binned row makes tile words, one from every second point, so a
  channel makes 16 words in 160 ns and then none for 480 ns.
- A push is seen by the reader 2 to 3 ``core_clk`` cycles later (the write
  pointer's synchronizer), loaded into the output register in the next
  cycle, and the freed entry is seen by the writer 2 to 3 ``rx_clk`` cycles
  after the load. Without a stall an entry is therefore in use, as the
  writer counts it, for 3 T + 5 ns to 4 T + 7.5 ns, with T the
  ``core_clk`` period.
- The tile writer pops every cycle except a word-making point while its
  four-word queue is full (and an end tag until the queue is empty).
- A word is written only in a hold cycle in which its bank is the channel's
  capture slot, and hold cycles never come in two consecutive cycles. The
  next word of a row lies in the next bank, whose slot is the next cycle,
  so with the queue full a channel writes one word every 5 cycles.
- The head word's first slot comes within 6 cycles (the request is raised
  three cycles ahead, and the slot rotates over four). Each of the three
  other channels can take the cycle before that slot once, after which its
  next word shares the slot, so a head word waits at most W = 18 cycles.

The first word of a row can wait W T, and the rest follow one every 5 T.
At the end of the row's 160 ns, B = 16 - (160 ns - W T) / 5 T words are
still unwritten. The queue holds four of them, and each word beyond that
holds two FIFO entries (its own point and the one before it). The writer
then counts at most floor((4 T + 7.5 ns) / 5 ns) + 1 entries for the
pointer round trip, plus 2 (B - 4).

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - W T (ns)
     - B (words)
     - round trip (entries)
     - bound (entries)
   * - 1.06 GHz
     - 17.0
     - 0
     - 3
     - 3
   * - 450 MHz
     - 40.0
     - 5.2
     - 4
     - 7 (6.4)
   * - 440 MHz
     - 40.9
     - 5.5
     - 4
     - 8 (7.0)
   * - 400 MHz
     - 45.0
     - 6.8
     - 4
     - 10 (9.6)

At 1.06 GHz the queue is never full for long (B is below four). We set the
lowest ``core_clk`` rate at 450 MHz, the lowest in steps of 10 MHz at which
the bound leaves one of the eight entries free. From below, the pointer
round trip alone fills at least floor((3 T + 5 ns) / 5 ns) + 1 entries at
the third push of every burst, 3 at 450 MHz and 2 at 1.06 GHz.

Frame groups
~~~~~~~~~~~~

The frame-group windows are counted in ``core_clk`` cycles and grow in time
as the clock slows.

- A start within 9,728 cycles of a link's last accepted start is a restart,
  which opens nothing, so a frame sent that early is lost without a frame
  number. A link's frames must therefore start at least 9,800 cycles apart
  (the window, plus 72 cycles for the tag's latency through the FIFO). At
  1.06 GHz that is 9.24 us, less than any frame of 4,096 pixels and one
  idle cycle (10.24 us), and frames can follow each other down to 957 MHz.
  At 450 MHz the frames of a link must start at least 21.8 us apart.
- The join window (5,300 cycles, 11.8 us at 450 MHz) only widens, and the
  time-out (16,384 cycles, 36.4 us at 450 MHz) still exceeds a frame and
  the links' skew.

Groups that find no frame set free are dropped and counted in DROPS, as at
the full rate. The status copy to ``pclk`` keeps its lag below 100 ns, since
its handshake counts mostly ``pclk`` cycles.

Measured
~~~~~~~~

The testbench's ``slow_core`` run drives ``core_clk`` at 450 MHz
(``+core_period_ns=2.222``), sends the workload frames back to back on all
four links at the shortest start interval above (8,725 ``rx_clk`` cycles
of the fastest link), and checks every record, FRAMES, DROPS and the
longest run of dropped groups. It gave 12 groups, 5 patterns and DROPS 7,
with at most 2 groups dropped in a row. ``make link-fifo`` runs it again
with a probe in every link FIFO and requires each FIFO to reach 3 entries
and stay at 7 or fewer, with no point lost. It saw 3 entries in every FIFO,
the queue at four words and a head word waiting at most 9 cycles.

The harness's bench, run at other periods with seeds 1 to 3, shows how far
the bound lies from the RTL. The most entries seen were 5 at 400 MHz
(2.5 ns), 7 at 370 MHz (2.7 ns) and 8 at 357 MHz (2.8 ns), and at 345 MHz
(2.9 ns) one seed lost points on two links. The bound is conservative
because the longest head-word wait (18 cycles, 12 seen) and a full queue
seldom meet in one row.

Schedule and cycle budget
-------------------------

With two butterflies a pattern needs about:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - forward FFT, 12 passes of 256
     - 3,072
   * - hybrid, two passes of 512
     - 1,024
   * - inverse FFT
     - 3,072
   * - NMS and sort
     - 1,100
   * - refinement, 16 peaks of at most 1,632
     - 26,112
   * - pass changes, pipeline fill, capture stalls
     - 1,500
   * - total
     - 35,880

The limit is 46,000. With one butterfly the FFT and hybrid phases double and
the refinement takes twice as long per peak, about 70,000 in all, so the
channel keeps two.

The RTL as built needs fewer cycles than the budget: each FFT pass takes 272
to 275 cycles, each hybrid pass about 530, NMS 422 to 425 and the
refinement 1,169 per peak. With one butterfly the AGU advances every second
cycle: each FFT pass takes 529 to 534 cycles, each hybrid pass about 1,045
and the refinement 2,288 per peak. The channel harness counts 51,929 cycles
for the passes, NMS and 16 refined peaks with one butterfly and 27,286 with
two, without the top's pass changes and capture stalls. The workload run of the testbench measures
28,401 cycles between patterns, capture stalls included.

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first hierarchical synthesis (run channel-7) gave 46,774 cells for the
channel against the estimate of 26,000, and 23,440 for the top's own logic
(top-trial) against 17,000. The two butterflies (18,582 cells), the AGU
(4,933) and the refinement (7,845) carry most of the difference; about half
of the channel's area is flops, since every processing register holds on a
stall and ASAP7 has no enable flop. We keep ``BUTTERFLIES`` at 2. With one
butterfly the channel would lose about 9,300 cells, but the passes would
take about 15,300 cycles and the refinement 2,266 cycles a peak, so a
pattern would need about 51,000 cycles against the limit of 46,000. Both
levels stay under the specification's cell ceilings (52,000 and 34,000).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit d374837. Later RTL changes need a reason from a
report, a review finding or a failing test. At freeze the channel placed
(run channel-9) with 6,448 um2 of standard cells in a core of 11,494 um2,
56.1% utilization, 45,131 cells of which 0.0% SLVT. Its outline of 99.792 x
119.88 um follows from the scanned netlist's area at 58% (``flow/bdd_channel/outline.tcl``);
placement's own repairs then moved the placed area 1.9 points below the
target, within the floorplan check's three points. From here the outline
stays at 99.792 x 119.88 um (11,963 um2), set in the channel's flow
settings, and ``flow/bdd_channel/outline.tcl`` only reports what the 58%
derivation would give beside it. On channel-12 both agree (core utilization
58.0%).

Release 2.0 freezes the RTL again, after the power recovery's changes
(run power-1.3 and "Clock gates for power"): the SRAM gates and their
enables, the test enables of the four channel units that synthesis gates,
and the sequencer's busy output. The channel's outline is derived again
from the scanned netlist of that freeze: 6,257.4 um2 of cells (44,148
cells before scan) at 58% of a core 97.632 um wide take 410 rows, so the
channel is 99.792 x 112.86 um (11,262 um2, 57.9% of the core), and it
stays so. The top's outline follows the channel's height, since the
channel row, the band and the SRAM row are stacked.

Changes after the first freeze:

- The read data of the APB slave (``prdata_q``) is cleared by ``presetn``.
  The top's pclk scan chain ends on one of its flops, and the reset X-check
  found ``scan_out[14]`` unknown after the first reset from an unknown start
  (run top-13). Synthesis had folded the write response's zero into a
  synchronous clear under the enable, so the chain stitcher took the flop for
  a reset flop. 32 gates; bench, coverage and mutants were run again.
- The assertions in ``bdd_xbar``, ``bdd_reduce`` and ``bdd_rx_bin`` judge
  nothing until their reset has been seen asserted. Qualified by the
  synchronized reset alone, they fired at the first clock edge of a
  gate-level run whose flops start at random values. The checks are not
  synthesized, and the netlists change only in source line attributes.

Floorplan
---------

The outline is a rectangle, first estimated at 450 x 220 um. The four
channels stand in a row along the south edge, 10 um apart, with a 14 um
corridor south of them for the interleaved lanes. The crossbar band (about
50 um) lies north of the channels and the SRAM row (84 um) north of the band.
Bank ``b`` sits above channel ``b``. Each bank is two facing pairs of macros
(F0 with F1, F2 with T), one of each pair mirrored so that their pins face a
16 um gap that holds the set select and the hold buffers.

- The channel outline follows from its placed cell area at 58%
  utilization. The plain channels between partitions are at most 12 um wide.
  A gap that no macro pins face is a plain channel (between channels,
  between banks and between the back-to-back SRAMs of a bank). The pairs'
  16 um pin gaps and the band hold logic and are not held to this width.
- The band height is set by its cut count: the wires crossing any vertical
  cut use at most 60% of the M4 and M6 tracks after the router's derate. The
  512 bank read trunks run on M6 over the SRAM row (macros block M1 to M4).
- South edge pins, west to east: group A (links 0 and 2) centred on the gap
  between channels 0 and 1, the peak port centred on the gap between
  channels 1 and 2, group B (links 1 and 3) centred on the gap between
  channels 2 and 3. Within a group the order is ``rx_data0[0]``,
  ``rx_data2[0]``, ``rx_data0[1]``, ``rx_data2[1]``, ``rx_clk0``,
  ``rx_clk2``, ``rx_frame0``, ``rx_frame2``, ``rx_data0[2]``,
  ``rx_data2[2]``, ``rx_data0[3]``, ``rx_data2[3]`` (group B likewise for
  links 1 and 3). The peak port is ``pk_ready``, ``pk_valid``, ``pk_data[0]``
  to ``pk_data[63]``. APB, ``core_clk``, ``pclk``, the resets and scan enter
  from the north.
- A channel's link pins lie in the middle of its south edge, its bank and
  sequencer pins on its north edge.
- Channels route on M2 to M6 with supply pins on M6; the top routes up to
  M7 and crosses the channels on M7 only.
- Power: followpin rails on M1 and M2, M5 and M6 straps in the channels, M7
  to M9 straps at the top. Of the 3% drop limit, the top holds 2% and the
  channel 1%, counting 4 mW for each SRAM. The top's M5 and M6 stay 0.5 um
  off a channel, inside its 1 um placement keep-out. With 1 um, the M5
  straps stopped short of the rail at the keep-out's edge, which was then
  fed only from the gaps between the channels (4.31% of VSS drop on
  top-15).

Channel floorplan
~~~~~~~~~~~~~~~~~

The channel's floorplan fixes its outline, its pins and the capture flops,
which stand on the rows above their lanes' pins. Placement arranges the
other units along the data flow, from the link pins in the middle of the
south edge to the bank and sequencer pins along the north edge. The
binning, the FIFO and the tile writer climb the west edge towards the
write port. The port registers and the control lie under the north edge.
The two butterflies fill the south half, and the AGU, the hybrid unit, NMS
and the refinement lie between them and the port registers.

.. figure:: ../runs/pictures/channel_release-1.1_units.png
   :width: 640

   The channel of run release-1.1 with its standard cells coloured by unit
   and its signal pins in black. Read it with the data flow: the link
   enters at the pins in the middle of the south edge and climbs the west
   edge through the FIFO and the tile writer to the port registers under the
   bank pins, and the butterflies, AGU, hybrid unit, NMS and refinement
   work between the port registers and the south edge.

The picture is drawn by ``PICTURE_UNITS=1 bash scripts/picture/run.sh
build/bdd_channel/results/6_final.odb
runs/pictures/channel_release-1.1_units.png``, which also prints the table
below. The table is measured on the final channel of run release-1.1.
Taps, fill and decaps are left out, and the hold buffers, the clock tree
and the port and repair buffers that the flow adds at the channel's own
level are counted apart from the units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Share of cell area
   * - link capture, bin, FIFO
     - 1,659
     - 283.8
     - 4.1%
   * - tile writer
     - 1,945
     - 309.7
     - 4.4%
   * - butterfly 0
     - 8,635
     - 1,238.9
     - 17.7%
   * - butterfly 1
     - 8,632
     - 1,237.0
     - 17.7%
   * - AGU
     - 4,486
     - 556.1
     - 7.9%
   * - hybrid
     - 3,212
     - 493.3
     - 7.0%
   * - NMS
     - 5,043
     - 747.4
     - 10.7%
   * - refinement
     - 7,922
     - 1,099.0
     - 15.7%
   * - port registers
     - 414
     - 150.9
     - 2.2%
   * - channel control
     - 2,596
     - 281.5
     - 4.0%
   * - clock tree
     - 814
     - 250.0
     - 3.6%
   * - hold buffers
     - 3,834
     - 279.5
     - 4.0%
   * - port and repair buffers
     - 892
     - 75.5
     - 1.1%
   * - total
     - 50,084
     - 7,002.6
     - 100.0%

The port registers are the bank request, write and read data registers
and the skid register of ``bdd_channel_ctrl`` (``read_*``, ``port_*``,
``data_*``, ``skid_*`` and ``issued_q``). Its other cells count as channel
control.

Clocking
--------

- ``rx_clk`` insertion at most 350 ps from the die pin. The lanes and their
  clock are routed as one matched bundle, and the capture flops sit within
  10 um of the channel pins on a short clock branch of their own, so that
  each lane's data reaches its capture flop within 100 ps of its clock at SS
  and FF.
- ``core_clk`` insertion at most 595 ps from the die pin to every sink, with
  skew at most 80 ps inside a channel and 100 ps over the block, SRAM clock
  pins included. A channel's registers sit its own insertion behind its
  clock pin, so the top clocks the four channel pins that much earlier than
  its own registers (see the top's tree below).
- Bank read at SS, bank 3 to channel 0 (an estimate, see "SRAM timing at
  SS and FF" below): 349 ps macro (218 ps and its 1.60 derate), about
  190 ps of repeated M6 wire over 460 um, four logic levels at about 40 ps
  (two for the set select, two for the channel select), 33 ps scan flop
  setup, 28 ps uncertainty and about 30 ps of derate leave about 150 ps for
  skew and margin. Measured on top-25, the read misses by 71.0 ps at SS
  (see "SRAM timing at SS and FF"): the SRAM clock stands after the
  channel's read registers, not before, and the wire and its repeaters
  take more than 190 ps. Both directions of the bank paths are tight, and
  the requests miss too (-12.9 ps). The repairs (LVT and SLVT cells within
  the 28% share) and the SRAM clocks' place against the top's registers
  are what closes them; a request or read register would cost a cycle of
  read latency, which the architecture does not give.
- The channel's read-data port registers (``u_ctrl/data_q``, 128 of them
  beside the ``mem_rd_data`` pins on its north edge) are clocked from a
  branch of their own (``flow/bdd_channel/read_clock.tcl``). Left on the
  tree builder's leaves, they hung at the end of long level-4 wires, whose
  delay is mostly wire: 20 ps early at SS and 25 ps late at FF against the
  mean (channel-13). The hold budget of 0 at ``mem_rd_data`` then needed
  about four hold buffers a bit, about 100 ps of the bank read at SS, and
  the top's bank reads missed by 34.5 ps (top-15). The branch is a chain of
  BUFx4f from the ``core_clk`` pin and four BUFx12f leaf drivers of 32
  registers each. Its length is set by timing after the tree, so that the
  registers are clocked at least 5 ps ahead of the mean at both corners
  (10 stages on channel-14: 6 ps ahead at SS, 21 ps at FF). Clocked later
  at SS, the SS hold check, whose 5% derates weigh more there, needed two
  buffers a bit. After the tree the read bits carry one hold buffer, not
  four, and the SRAM clocks now lead the top's registers by 10 ps, not 30,
  which gives the requests their margin back.
- Flops and clock buffers are LVT or RVT. SLVT stays at most 28% of cells
  at each level.
- Hold is repaired at FF with 8 ps uncertainty and the macro pins' 50 ps
  hold.

SRAM timing at SS and FF
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeram_256x128`` has one timing view, at TT (0.7 V, 25 C):
218 ps from clock to ``rd_out`` and 50 ps of setup and of hold at every
input. Nothing in the kit gives the macro at SS (0.63 V, 100 C) or FF
(0.77 V, 0 C), so we derate it by the corner spread of the kit's own cells.
``scripts/sram_derate/corner_spread.py`` divides every entry over 5 ps of
the RVT Liberty tables at SS and FF by the same entry at TT (its output is
``scripts/sram_derate/corner_spread.txt``):

.. list-table::
   :header-rows: 1

   * - Arcs of the kit's RVT cells
     - SS / TT (min, median, max)
     - FF / TT (min, median, max)
   * - flop clock to output (1,176 entries)
     - 1.39, 1.48, 1.60
     - 0.67, 0.71, 0.74
   * - flop setup
     - 0.03, 1.39, 2.39
     - 0.33, 0.76, 1.92
   * - flop hold
     - 0.27, 1.42, 3.47
     - 0.04, 0.71, 1.46
   * - inverters and buffers
     - 1.12, 1.39, 1.62
     - 0.51, 0.75, 0.84
   * - gates (SIMPLE, AO, OA)
     - 1.09, 1.44, 1.89
     - 0.14, 0.73, 0.88

The macro's read is a clocked output, so its delay takes the bounds of the
flops' clock to output both ways: late 1.60 and early 0.67, in every corner
since one SDC serves them all. At SS the read comes to 349 ps. The setup
requirement takes the late bound too (80 ps). The hold requirement stays at
its typical 50 ps. At FF that lies above the flops' median (0.71), but not
at their largest ratio, and at SS the flops' hold grows by a median 1.42,
which would make 71 ps, so the hold margins at the macro pins are given
below against both figures. Every timing figure of a path through a macro
rests on this derate of a typical view and is an estimate.

Measured under this derate in flat timing of the top with its four
channels (``make flat-timing``, top-25 on channel-16, func mode), all
estimates. Shift mode passes there, but flat timing does not reach the
SRAM pins in it: the SRAM gates' test enable is held at 1 in that mode,
and OpenSTA passes no clock edge through a gate so held. The top's
sign-off, which times them, passes hold in both modes.

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - bank read, ``rd_out`` to the channel's port register (setup)
     - -71.0 ps (bank 3 to channel 0, ``rd_out[8]``): missed
     - +118.5 ps
   * - requests, channel register to the macro's inputs (setup)
     - -12.9 ps (channel 0 to bank 3, ``wd_in[72]``): missed
     - +202.7 ps
   * - hold at the macro's inputs, against the view's 50 ps
     - +127.3 ps
     - +28.3 ps
   * - the same against 71 ps (the flops' median hold spread at SS)
     - +106.3 ps
     - +7.3 ps
   * - bank read, hold at the channel's port register
     - +208.6 ps
     - +108.0 ps

The hold at the macro's inputs is least on the template address from the
APB registers (``u_apb/tmpl_addr_q``). The bank read misses because the
derated read (348.8 ps) leaves the path's wire, two select levels in the
bank, one in the crossbar and the channel's hold buffer and port logic
too little of the cycle; the SRAM clock pin of bank 3 stands 63.5 ps after
the channel 0 read registers' clock at SS, which the requests need. The
two directions together miss by about 84 ps, so no placement of the SRAM
clock closes both: moving it earlier trades the read's miss for the
requests'. The bank read closes at SS only if the macro's real read at SS
is at most about 1.28 times its typical 218 ps (279 ps) with the clocks
as they stand. Both misses are listed in ``signoff/pending``.

The top's core_clk tree
~~~~~~~~~~~~~~~~~~~~~~~

The stock tree builder put the four channel pins and the 16 SRAM clock pins
on one macro tree. It balanced the SRAMs to the channels' internal insertion
and clocked them about 130 ps after the channels' registers, and the block's
insertion came to 675 ps (run top-13). The top's tree is therefore built in
three parts from the ``core_clk`` pin on the north edge
(``flow/bdd_top/pre_cts.tcl``, ``flow/bdd_top/clock_tree.tcl``):

- The channel and SRAM clock pins are taken off ``core_clk`` before the tree
  is built, and the tree builder clocks the top's registers and clock gates
  alone.
- A trunk of BUFx24 runs south from the pin along the die's axis to the
  middle of the channel row and ends in an H over the four channel pins:
  three buffers down, one on each side, each driving two channel pins 55 um
  away. The pin stands on the row's axis, so the four branches have one
  length.
- An H of BUFx24 along the band's north edge feeds eight BUFx12f, one in the
  16 um gap of each facing SRAM pair, each clocking the gates of both macros
  of the pair.
- A chain of BUFx24 at the pin delays the register tree until the top's
  registers meet the channels' registers at SS, that is the channel pins'
  arrival plus the channel's mean insertion as its own clock report
  measures it on the routed channel. A second chain at the pin, ahead of
  the SRAM H alone, holds the SRAM pins ``BDD_SRAM_EARLY`` ahead of the
  top's registers (see "Clock gates for power").
- Leaves at the far end of a long branch (the bank select registers in the
  SRAM row's gaps) get a copy of their branch buffer, beside it or halfway
  to them, where that brings them at least 10 ps earlier.

The figures below are the tree stage's own report at placement parasitics
(``clock_tree.rpt``), mean arrival in ps.

.. list-table::
   :header-rows: 1

   * - Sink group
     - SS, top-16
     - FF, top-16
     - SS, top-24
     - FF, top-24
   * - Channel clock pins
     - 239.8
     - 174.5
     - 238.0
     - 170.2
   * - Channel registers (pin plus the channel's own insertion)
     - 504.8
     - 337.5
     - 526.5
     - 344.2
   * - Top registers
     - 494.3
     - 320.4
     - 522.6
     - 330.1
   * - SRAM clock pins
     - 457.6
     - 303.2
     - 506.6
     - 328.0

Top-16 (release 1.3's tree, on channel-14's views) balanced the SRAM H in
whole buffers of about 27 ps on the register chain, never later than
``BDD_SRAM_EARLY`` (then 10 ps) ahead of the registers, so it came out
36.8 ps ahead. Top-24 (release 2.0's RTL, on channel-15's views) gives the
H its own chain behind the macro gates and came out 16.0 ps ahead. The
channel's insertion is 22 ps later on channel-15, whose gated branches
add a level. Every buffer that drives a register's clock pin is a leaf,
whatever the tree builder named it, those at the end of the branches
behind clock gates included. Registers more than 40 um from their leaf
buffer get a copy of it near them, fed from the leaf's own input: one copy
for each group of far registers within 40 um of the farthest one left,
at the group's centre. A BUFx24 leaf that reaches registers spread wider
than that gives their clock pins more than the 60 ps of slew at TT that
the sign-off allows. The final figures are in the run records.

Clock gates (``bdd_clock_gate``, on the kit's ICG cell) open while their
domain is in reset, so that synchronous resets reach the registers behind
them. Synchronizers (``bdd_sync``) and reset synchronizers
(``bdd_reset_sync``) are plain two-flop chains: every reset asserts and
deasserts on a clock edge of the domain that it clears.

Clock gates for power
~~~~~~~~~~~~~~~~~~~~~

The SRAM model charges its clock pin 1.345 pJ on every edge, accessed or
not, which made the 16 macros' clock pins 45.6 mW of release 1.3's 198.2 mW
(run power-1.3). Every macro is therefore clocked through a gate of its own
(``ICGx8DC_ASAP7_75t_R`` in ``bdd_sram_256x128``), opened by the role that
the schedule gives its set:

.. list-table::
   :header-rows: 1

   * - Set
     - Clock open while
   * - frame sets
     - capturing, the pattern's source, or its destination outside NMS and
       refinement
   * - template
     - a hybrid pass runs, or the block is halted (template load)

``bdd_sram_clocks`` decodes the roles from the sequencer's registers (its
operation, source and destination sets and busy state, the frame groups'
capture set and the halted flag) and registers them once more in one flop
a macro, so that each gate's enable comes from a flop beside it. Requests
follow a start or a set change by more than a cycle, so the extra register
costs no access. An assertion in ``bdd_sram_clocks`` requires every
``sram_ce`` to fall in a cycle with its macro's clock open, and every
testbench run checks it. The gates open in reset and, through their test
enable, in shift.

A gate opened by the macro's own ``ce_in`` would save about 19 mW more,
but the gate's enable setup (94 to 105 ps at SS) comes on top of the
request decode at a clock pin ahead of the macro's, and the trial missed it
by 124 to 162 ps at every macro (run sram-gate-1).

In the channel's ``u_refine``, ``u_nms``, ``u_agu`` and ``u_ctrl`` and in
the top's ``u_apb``, ``u_reduce`` and ``u_sorter``, synthesis puts a clock
gate in place of the load-enable muxes of every group of at least eight
flops on one enable (``flow/synth.tcl``, Yosys ``clockgate`` ahead of flop
mapping). The gate's test enable is joined to the unit's ``test_en``
(``scan_en | test_mode``), as for the gates of the RTL. Flops whose
synchronous reset wins over their enable keep their mux, since a closed
gate would hold off the reset. The RTL has no such gate, so the sign-off's
RTL and equivalence comparisons hold ``test_mode`` at 0.

The top's SRAM H keeps its own chain of delay buffers at the pin, apart
from the register tree's, because the gates delay the macro clocks by
about as much as the register chain. Each gate stands 2 um below its
macro's clock pin, where the H's pair buffers reach it. The chain grows a
buffer at a time until the macro pins, behind their gates, are within half
a buffer of ``BDD_SRAM_EARLY`` (30 ps) ahead of the top's registers.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes, about 1% of their
placed cells, made after global placement and after the scan chains are
stitched (``flow/spares.tcl``). A group is two INVx2, a BUFx4, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1 and two DFFHQNx1,
all RVT, with a TIELOx1 that ties every input, the flops' clocks included.
The groups stand on a grid over the core, off the macros by 4 um. The gates
and ties are dont_touch, and the flops are not, since a dont_touch flop
stops the tree builder. No spare flop is on a scan chain or a clock tree.
The integration notes list the groups' places.

Channel port budgets
--------------------

The channel is hardened alone, so each of its core ports gets a budget
taken from the top floorplan. Every budget counts from the mean clock
arrival at the channel's registers, with the same 943 ps period and 28.3 ps
setup uncertainty on both sides of the pin. The longest wire is bank 3 to
channel 0, about 460 um of repeated M6 at about 190 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget (ps)
     - Outside the channel
   * - ``mem_rd_data``
     - in
     - 600
     - macro 349 (218 and its 1.60 derate, an estimate), wire 190, set
       and channel selects 160 (four levels at 40): 699, over the budget
       by 99 (see below)
   * - ``mem_rd_*``, ``mem_wr_*``
     - out
     - 550
     - bank select 90, wire 190, hold buffers at the macro pins 120, macro
       setup 80 (50 and its 1.60 derate, an estimate), SRAM clock up to 80
       early: 560, over the budget by 10
   * - ``seq_*``, ``cand_ready``, ``core_rst_n``
     - in
     - 300
     - sequencer register 60, wire and fanout to four channels 240
   * - ``seq_*``, ``cand_*``, ``ref_*``
     - out
     - 400
     - wire to the band 150, two or three gates and the setup of the
       receiving register
   * - ``seq_channel``
     - in
     - 0
     - tied at the top, so settled before any edge

Inside the channel this leaves:

- About 280 ps from the ``mem_rd_data`` pin into its port register. This
  is enough for the pin's wire and one buffer, but for no logic.
- About 360 ps from the clock to a ``mem_`` output pin. The request must
  leave a register with at most a buffer after it.
- About 600 ps for logic behind a ``seq_`` input and about 510 ps in front
  of a ``seq_``, ``cand_`` or ``ref_`` output.

The budgets are the input and output delays of
``constraints/bdd_channel.func.sdc``, and the shift-mode file keeps the
same figures at 10 ns. The two bank budgets were set when the macro was
derated by 10%, and they are kept: with the derate of "SRAM timing at SS
and FF" the outside of the bank read needs 699 ps and that of the requests
560 ps, so these paths cannot both meet their budgets at SS. Inside the
channel the read is only the pin's wire and one buffer into the port
register, and the request leaves a register with at most a buffer after
it, so a smaller budget would change nothing that the channel can do. The
bank paths are judged across both levels in flat timing, which misses
them at SS (see "SRAM timing at SS and FF"). The link ports are timed against their pins instead,
and the scan ports against their chain's clock.

Paths across the channel edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is placed, clocked, routed and repaired against the channels'
Liberty views. Those views read the bank read and the requests 19 to 37 ps
better than flat timing of the same layout at SS, because each arc is
characterized at an ideal slew on its input pin while the top brings 100 to
140 ps of slew to the channel clock pins and up to 237 ps to some read-data
pins (``runs/views-against-flat.rst``). Repairs that stop at the views'
zero therefore leave some of these paths short in flat timing.

After the ECO stage the top is therefore timed flat, with the four routed
channels and the finishing stage's extraction
(``flow/bdd_top/flat_repair.tcl``). Every path under 10 ps of setup slack
at SS in ``func`` is followed, and each combinational cell of the top on it
moves to the next faster threshold voltage of the same footprint (RVT to
LVT, LVT to SLVT). A cell keeps its threshold voltage where its output has
less than 30 ps of hold slack at FF in either mode, at SS in ``shift``, or
at SS in ``func`` at the time of the swap. A swap takes a few ps off every
path through the cell, and a path can hold several swapped cells, so the
guard is about three swaps' worth. Neither placement nor routing changes,
and the channels are not touched.

Verification
------------

- ``model/bdd_model.py`` implements this document. ``make cases`` writes the
  frames, templates and expected records that the testbench reads from
  ``tests/cases/``.
- ``tb/bdd_tb.v`` tests the top through its ports, and with it every
  channel where it stands. Its workload run sends patterns back to back and
  prints ``FIGURE pattern_cycles N``.
- ``tests/channel`` runs the four channels alone through the 26 passes, the
  NMS and the refinement against the model, once with ``BUTTERFLIES`` at 2
  and once at 1. The override exists only in this simulation. Both sizes
  are held to the schedule above, with the FFT, hybrid and refinement
  phases doubled for one butterfly: no pass shorter than its butterflies
  allow (512 or 1,024 cycles divided by ``BUTTERFLIES``), a peak's
  refinement within 1,632 or 3,264 cycles, and a pattern of 16 peaks within
  35,880 or 69,160 cycles. An FFT pass with one butterfly must also take
  1.8 to 2.2 times as long as with two.

Gate-level and reset checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench also runs on the synthesized and final netlists of both
levels. At the channel level the top stays RTL around four copies of the
channel netlist, and at the top level the whole top is netlist. Every run
starts once from random flop and memory contents with three seeds and once
from all ones.

The assertions in ``bdd_xbar``, ``bdd_reduce`` and ``bdd_rx_bin`` are
qualified by a synchronized reset, and in a netlist that reset starts at a
random value. Each of these modules therefore holds a ``checks_armed``
register that starts at 0 and is set once its reset has been seen asserted,
so that no check judges the state before the first reset. We show that the
armed checks still work on gates with a planted fault:

- ``make gatesim-plant`` ties bit 0 of ``mem_rd_bank`` low at the port
  buffer of the final channel netlist, so that channels reading banks 0 and
  1 (or 2 and 3) meet on one macro. The ``basic`` run from a random start
  must stop on the conflict assertion of ``bdd_xbar``.
- ``make gatesim-plant-selftest`` runs the same check on the netlist without
  the fault, where it must report that the assertion did not fire, and on a
  missing netlist and a port without a buffer.

The reset X-check is a four-state simulation of both final netlists in
Icarus. It applies all resets from an unknown state with every clock
running, and then each reset alone, and requires ``pk_valid``,
``apb_pready``, ``apb_pslverr`` and every ``scan_out`` bit to be known after
each reset. A scan output is known after reset only if its chain ends on a
flop that the functional reset clears, so the stitcher ends each chain on
such a flop. ``prdata_q`` is cleared by ``presetn`` for this reason, since
the ``pclk`` chain ends on one of its flops.

Mutants that stay open
~~~~~~~~~~~~~~~~~~~~~~

Five of the 30 mutants drawn over all modules survive the testbench. None
of them changes a port under inputs that this document allows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no allowed input shows it
   * - butterfly saturation constant
     - inputs of a pass stay below 2^13, so a butterfly sum or difference
       never leaves 16 bits
   * - over-range sign of a multiplier
     - products stay within 17 bits at shift 14
   * - test enable of a butterfly clock gate
     - the mutant differs only with ``scan_en`` at 1 and ``test_mode`` at
       0, a setting that neither mode uses (both are 0 in functional use
       and 1 in shift)
   * - hybrid flag of the AGU reloaded without a start
     - the operation fields only change at a start
   * - bit 1 of the link FIFO read pointer seen in ``rx_clk``
     - it shows only when the writer sees five of the eight entries in use
       with the read pointer at 7, and over the specified ``core_clk``
       range the testbench reaches three

The link pushes at most one binned point every two ``rx_clk`` cycles. At
1.06 GHz the core side takes each entry within a few ``core_clk`` cycles,
and a copy of the testbench that recorded the writer's view of every link
FIFO over the basic, workload, reset, back-pressure, link-error and
template runs saw at most two entries in use (three in the link-error
run) outside reset. The ``slow_core`` run covers the other end of the
specified range: at 450 MHz, with frames back to back, every FIFO reaches
three entries (``make link-fifo``). The five entries that the last mutant
needs appear only below the range (five at 400 MHz in the same harness)
or with ``core_clk`` stopped while a link sends. The lowest rate was set
by the bound in "Core clock range", not by this mutant, and the mutants
run again with the ``slow_core`` run in the testbench left the same five
survivors. The read side stalls only while the tile writer's
four-word queue is full. That queue held at most two words in the runs at
1.06 GHz and fills to four at 450 MHz, which the bound allows for. A reset does not help either: in every order the read side leaves
reset first, and the pointer synchronizers settle to 0 within the
specified reset lengths.
