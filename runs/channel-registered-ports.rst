Channel: registered ports, hold and reset copies (channel-8)
============================================================

Channel-7 showed three structural causes: the write port left the channel
through a mux after its register, the ``seq_`` fields fed refinement
directly, and one hold flop drove about 3,000 enables. Commit d1f1f01
loads the write and read port registers one cycle ahead of a hold from
``seq_stall``, registers the operation fields at ``seq_start``, gives every
unit its own kept hold flop and pipelines refinement's output stage. The
flow now reads the RTL with Yosys's own front end again, because Yosys-slang
renamed the link FIFO's output register and the crossing constraint on it
matched nothing.

Channel-8 ran ``make channel-place channel-views channel-check`` at 4
threads (10 min 56 s). Setup and hold below come from a separate OpenSTA
session on ``place.odb`` with the functional SDC and placement parasitics,
at both corners, since the flow's own report showed only a ``set_max_delay``
path.

::

   worst slack max -164.87
   tns max -7671.95
   worst slack min 4.89

   Startpoint: u_ctrl/hold_late$_SDFF_PN0_
   Endpoint: u_nms/line[6][12]$_DFFE_PP_
    61.56   61.56 ^ u_ctrl/hold_late$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    95.86  309.65 v u_ctrl/_4594_/Y (AND3x4_ASAP7_75t_R)
   104.61  414.26 ^ u_nms/_6562_/Y (NAND2x2_ASAP7_75t_R)
   ... five placement buffers ...
     0.04 1050.50 ^ u_nms/line[6][12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           -164.87   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-7
     - channel-8
   * - WNS at SS (ps)
     - -422
     - -165
   * - TNS (ns)
     - -23.3
     - -7.67
   * - hold at FF (ps)
     - +3.35
     - +4.89
   * - cells (synthesis)
     - 46,774
     - 48,015
   * - placed cell area (um2), utilization
     - 6,319, 56.0%
     - 6,487, 56.1%
   * - SLVT
     - 0.0%
     - 0.0%

The floorplan check passed on the placed database (pins in order, capture
flops within 2.1 um of their pins, three chains with 3,188, 3,185 and 494
flops, SLVT 0.0%).

The worst path now is the read-data select of the control unit (the skid
flag ``hold_late``) into the enables of NMS's line buffers. The data-valid
strobe that NMS takes from the control unit needs its own register per
unit, as the hold signal got. The refinement's kernel ROM into the
multiplier operands (about -150 ps in a private global-placement run) and
the AGU's staged data (about -57 ps) come next. The target at this stage is
-47 ps, so it is still missed.

.. image:: pictures/channel_run8_place.png
