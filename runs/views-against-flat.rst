View-based against flat timing across the channel boundary (top-13 with channel-11)
===================================================================================

The top signs off with each channel as its Liberty view, while flat timing
reads both final netlists with their SPEF. On top-13 with channel-11 the two
disagreed by far more than the layout could explain (sign-off setup -103 ps,
flat setup -577.6 ps at SS), so we compared them path by path with
``make view-compare``. It takes the 20 worst setup and hold paths that cross
a channel pin in each analysis, in func mode at SS (setup and hold) and FF
(hold), and times each one again in the other analysis, matched by the
channel pins it crosses and by its start and end outside the channels. A
pair fails when the slacks differ by more than 10 ps. Both sessions read the
SDC with the tree built, and the view-based one reproduces the sign-off
record (setup -103.0 ps and hold 13.9 ps at SS).

All three comparisons failed (difference is flat minus view, so a negative
figure means the views were optimistic):

.. list-table::
   :header-rows: 1

   * - Check
     - Pins crossed
     - Pairs over 10 ps
     - Difference (ps)
   * - setup, SS
     - ``core_rst_n`` (4 channels)
     - 4 of 4
     - +2923 to +3027
   * - setup, SS
     - ``mem_rd_data`` (channels 0, 2, 3)
     - 30 of 30
     - -44.0 to -20.9
   * - setup, SS
     - ``mem_wr_bank`` (channel 0)
     - 0 of 6
     - -8.7
   * - hold, SS
     - ``ref_data``, ``seq_scale`` (channels 0, 2)
     - 13 of 13
     - -16.6 to -11.0
   * - hold, SS
     - ``ref_data``, ``seq_scale``, ``seq_link_reset`` (channel 1)
     - 5 of 27
     - +5.2 to +12.5
   * - hold, FF
     - ``cand_*``, ``ref_data``, ``seq_scale`` (channels 0, 2, 3)
     - 14 of 39
     - -11.2 to -1.6
   * - hold, FF
     - ``core_rst_n`` (channel 1)
     - 1 of 1
     - -29.0

Reset bounds into rx_clk
------------------------

The view has a plain setup arc from ``core_rst_n`` to ``rx_clk`` (39.0 ps
rise, 29.3 ps fall at SS), because the channel's own
``set_max_delay -ignore_clock_latency`` cannot be carried by the model. The
top SDC sets its bound through ``u_channelN/core_rst_n`` only when
``BDD_FLAT`` is set, on the belief that the view keeps it, so with the views
the reset is timed as a core_clk to rx_clk path:

::

   3.2   54.9   41.4 158307.3 ^ _14_/Y (INVx1_ASAP7_75t_R)
        55.0    1.0 158308.3 ^ u_channel3/core_rst_n (bdd_channel)
             157500.0 157500.0   clock rx_clk3 (rise edge)
        93.6    0.0 157539.1 ^ u_channel3/rx_clk (bdd_channel)
              -39.0 157425.1   library setup time
                    -883.2   slack (VIOLATED)

Flat timing bounds the same path at 2.5 ns and passes with 2144.1 ps. The
constraints are wrong here. The sign-off record of top-13 lists the bound
among its effective constraints, so that run read the SDC without the
condition. With the
bound set in every analysis the view-based worst setup is the bank read
again (-103.0 ps), and the four pairs remain 195 ps apart (2339.4 against
2144.1 ps on channel 3). The view's setup arc subtracts the channel's own
rx_clk insertion, which ``-ignore_clock_latency`` leaves out of the flat
path. Both pass the bound by more than 2 ns.

Check arcs of the views
-----------------------

The bank read into ``mem_rd_data`` is 21 to 44 ps worse flat. On
``u_channel0/mem_rd_data[48]`` both analyses agree up to the pin (1348.3 ps)
and differ inside:

::

   view:  64.0   19.1 1348.3 v u_channel0/mem_rd_data[48] (bdd_channel)
          31.0    7.1 1253.7 ^ u_channel0/core_clk (bdd_channel)
                  8.1 1245.3   library setup time
                     -103.0   slack (VIOLATED)

   flat:  14.7   66.7 1395.9 v u_channel0/hold8325/Y (BUFx2_ASAP7_75t_R)
          11.8    0.1 1574.2 v u_channel0/u_ctrl/data_q[48]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)
          18.8    2.4 1468.0 ^ u_channel0/u_ctrl/data_q[48]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)
                -17.8 1433.8   library setup time
                     -140.5   slack (VIOLATED)

``write_timing_model`` leaves the derates out (views written with derates of
5% and 10% came out identical) and characterizes every pin at an ideal
slew, and its check arcs are scalars. Timing the channel alone at SS, from
the pin to ``data_q[48]``, splits the setup arc (falling data) as follows:

.. list-table::
   :header-rows: 1

   * - Conditions in the channel's own session
     - Setup arc (ps)
   * - no derates, ideal slews (the view's value)
     - -8.1
   * - 5% derates, ideal slews
     - 12.6
   * - 5% derates, 64 ps slew on the data pin
     - 34.9
   * - 5% derates, 64 ps data and 31 ps clock slew (as the top delivers)
     - 26.3

The views are wrong by 34.4 ps here. The last 3 ps of the pair are the
clock arrival at the pin and the wire that runs across it. The input delays
of the channel SDC do not enter the model (arcs written with
``mem_rd_data`` at -min 0, 60 and 100 ps and -max 0, 600 and 700 ps were
identical), and the slow, fast and typical views read the SS, FF and TT
libraries, so no corner is mixed up. The clock insertion sits inside every
arc from the clock pin (``mem_wr_bank[1]`` is 388.9 ps from
``u_channel0/core_clk``, 255 ps of it the tree inside). The clock pin's own
clock tree path arcs are not added at the top, contrary to the comment in
``flow/write_views.tcl``.

Clock-to-output arcs and the channel clock pins
-----------------------------------------------

A view has one table for each output, the nominal late path, and the top
takes 95% of it for hold. The early path inside is shorter, so hold out of
channels 0 and 2 is 11 to 17 ps optimistic at SS and 7 to 11 ps at FF
(``u_channel2/ref_data[22]``, view 38.2 ps, flat 26.3 ps):

::

   view:  34.4    7.9  311.2 ^ u_channel2/core_clk (bdd_channel)
    6.5   32.6  339.6  650.8 v u_channel2/ref_data[22] (bdd_channel)

   flat:  17.3    0.3  528.4 ^ u_channel2/u_refine/ref_data_q[22]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)
    6.5   35.6   31.9  631.8 v u_channel2/output514/Y (BUFx2_ASAP7_75t_L)

The top's tree drives two channel clock pins over long wires without a
buffer near the pin. ``u_channel1/core_clk`` sees a 220 ps slew at SS and
224 ps at FF, ``u_channel3/core_clk`` 112 ps, against 26 to 34 ps at the
other two. The views ignore the clock pin's slew, while flat timing delays
the whole tree inside (``u_channel1/delaybuf_1_core_clk`` takes 111.2 ps at
FF with the wire before it). Hold out of channel 1 therefore looks up to
12.5 ps worse with the views at SS, and the hold check on
``u_channel1/core_rst_n`` at FF is 29.0 ps optimistic (view 42.4 ps, flat
13.4 ps):

::

   view: 224.2   74.4  266.9 ^ u_channel1/core_clk (bdd_channel)
                92.9  367.8   library hold time
                       42.4   slack (MET)

Port budgets in flat timing
---------------------------

No port path is among the 20 worst, so we timed ``scan_in[0]`` into
channel 0 by hand. At SS its hold slack is 240.7 ps with the views and
210.3 ps flat. The whole difference is the reference register of the port
budget. The top's own registers average 597.4 ps (the sign-off's
clock_latency), but flat timing averages over the channels' registers too
(569.6 ps) and picks a register in channel 3, 30.3 ps earlier. Every
core_clk port budget moves by that much in flat timing at SS. At FF the two
references lie 1.4 ps apart.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure at SS, func mode
     - Top SDC as committed
     - Reset bounds in every analysis
   * - worst setup across the boundary, views (ps)
     - -883.2
     - -103.0
   * - worst setup across the boundary, flat (ps)
     - -140.5
     - -140.5
   * - setup pairs over 10 ps
     - 34 of 40
     - 32 of 40
   * - hold pairs over 10 ps (SS, FF)
     - 18, 15 of 40
     - 18, 15 of 40

Fixes
-----

- The bounds on ``core_rst_n`` into rx_clk stand in both top SDCs without
  the ``BDD_FLAT`` condition.
- The top's tree must drive each channel clock pin from a buffer near it,
  so that the pin's slew is that of a register clock pin.
- The views should be written at the slews the top delivers
  (``set_input_transition`` on the data and clock pins), and their setup
  and hold values recomputed with the derates in the same session, from the
  slack of each pin's worst path. On ``mem_rd_data[48]`` this leaves 3 ps.
- One clock-to-output table cannot serve early and late paths. Hold out of
  the channels needs a margin of about 17 ps at SS and 11 ps at FF on the
  outputs, or these paths are signed off flat.
- Flat timing should take the reference registers of the top's own timing
  for the top's port budgets.

Not checked
-----------

Shift mode was not compared, since the views carry the functional mode's
case analysis. TT was not compared. The view-based session reads the
flow's SPEF, where sign-off extracts afresh, and counts the SRAM and channel
clock pins in the mean arrival (0.5 ps apart from the sign-off's mean).
Paths that start inside a channel are matched by their channel pin alone,
since OpenSTA returned no path for a ``-from`` of the launching clock after
a few queries in one session.

Top-16 with channel-14: the slew at the channel pins
----------------------------------------------------

``make view-compare`` on top-16 with channel-14 (the views of
``make layouts``) fails setup at SS on 40 of 40 pairs and hold at FF on 5
of 40; hold at SS passes. Difference is flat minus view, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Views as built (no input slew)
     - Views at 120 ps clock slew (trial, not adopted)
   * - setup, SS
     - -32.4 to -21.6 (40 of 40 over 10 ps)
     - -11.2 to +3.0 (2 of 40)
   * - hold, SS
     - -8.9 to -0.5 (0 of 40)
     - -31.1 to -22.7 (40 of 40)
   * - hold, FF
     - -21.0 to -0.9 (5 of 40)
     - -37.4 to -12.7 (40 of 40)

The request ``u_channel0/mem_wr_en`` into bank 2 shows the setup part. Both
analyses agree up to the channel's clock pin (236 ps). Flat timing then
needs 439.1 ps to the output pin, 298.3 ps of it the channel's tree; the
view needs 30.2 ps of wire and a 387.2 ps arc, 21.6 ps less. A probe of the
same layout (slew at every load inside a channel of a net at one of its
input pins, SS) read 104 to 139 ps on ``core_clk`` (FF: 99 to 137 ps), 95
to 125 ps on ``rx_clk`` and up to 259 ps on ``mem_rd_data``, where the
views assume none: ``write_timing_model`` writes each arc at the session's
input slew, and its tables have no input-slew index.

The trial wrote the channel views again with ``set_input_transition`` of
120 ps on both clock pins and 150 ps (SS) or 120 ps (FF) on the other
inputs. The clock tree path arcs grew by 23 ps, the request pairs came
within 3 ps and the bank read within 11.2 ps, but every hold pair went 23
to 37 ps optimistic, since the same arcs serve the early paths. One slew
cannot serve both, so the views stay as built, and the top's ECO keeps a
setup margin of 35 ps against the measured 32.4 ps (``flow/bdd_top/config.mk``).

The fix at the cause is still the one listed above and is not done: a
buffer of the top's tree beside each channel clock pin, so that the pin
sees a register pin's slew and the views' ideal slew holds. The run was
made with the views in ``/var/cache`` (not kept); the tables above are
copied from its ``func_slow.txt`` and ``func_fast.txt``.

Top-18: a buffer beside each channel clock pin
----------------------------------------------

Top-18 (``closure.rst``) put a BUFx24 beside each channel's ``core_clk``
pin, which took the slew at the channel's first clock buffers from 84.6 to
138.8 ps (top-17) to 24.9 to 39.3 ps (after the tree, SS). ``make
view-compare`` on top-18 with channel-14, difference flat minus view in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - top-16 (no buffer)
     - top-18 (buffer beside each pin)
   * - setup, SS
     - -32.4 to -21.6 (40 of 40 over 10 ps)
     - requests -4.2 to -4.1, bank read -66.6 to -35.7 (9 of 40 over 10 ps)
   * - hold, SS
     - -8.9 to -0.5 (0 of 40)
     - 40 of 40 over 10 ps (``ref_data``, up to -19.5)
   * - hold, FF
     - -21.0 to -0.9 (5 of 40)
     - 35 of 40 over 10 ps (up to -13.2)

With the clock pin's slew gone, the requests agree, and what remains is the
slew at the channel's data inputs. The crossbar drives ``mem_rd_data`` over
long wires, and the channel's first cell behind such a pin sees up to 237 ps
(120.2 ps of delay for a BUFx2, where the view counts about 25 ps). The
ECO repairs to the views, so it left the reads 35.7 to 66.6 ps short in flat
timing. A bound on the slew at every channel input pin in the top's repairs
is the second half of the fix, and top-18 was not adopted without it.

Top-20: slew-bounded channel inputs
-----------------------------------

Top-20 (``closure.rst``) kept the buffers of top-18 and wrote the channel
views with the core_clk inputs characterized at 40 ps of slew at SS, each
with ``max_transition : 60`` that the top's repairs hold. ``make
view-compare`` on top-20 with channel-14, difference flat minus view in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - top-18
     - top-20
   * - setup, SS
     - -66.6 to -4.1 (9 of 40 over 10 ps)
     - -7.5 to -4.1 (39 pairs), one pair -24.0 (1 of 40 over 10 ps)
   * - hold, SS
     - 40 of 40 over 10 ps (up to -19.5)
     - 40 of 40 over 10 ps (-23.6 to -15.9)
   * - hold, FF
     - 35 of 40 over 10 ps (up to -13.2)
     - 39 of 40 over 10 ps (-14.4 to -9.4)

The setup side is closed but for one pair, ``seq_cap_en`` into channel 3's
tile-writer queue (views 49.1 ps, flat 25.1 ps), where the input fans out
inside the channel. The bank reads left the 40 worst pairs (flat +32.0 ps).
The hold pairs are the channels' outputs (``ref_data`` into ``u_reduce``,
``seq_scale``, ``seq_done``, ``seq_frame_start`` into the sequencer): a view
holds one delay for each output arc, its longest, and flat timing finds the
shorter paths 16 to 24 ps earlier at SS. These pairs keep at least
30.8 ps of hold slack at SS and 21.7 ps at FF in flat timing, so no path
fails by the error, but the comparison does. Separate early and late arcs
in the views would close it, and write_timing_model writes only one. Tables from
``build/view_compare/run/func_slow.txt`` and ``func_fast.txt`` of the run
(not kept).
