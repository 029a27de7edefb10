Testbench bring-up on the RTL
=============================

The first run of ``tb/bdd_tb.v`` on the complete RTL (commit ab41dc9)
failed in every run on the first record::

   20.436 us: check failed: frame 0 record 0 is 0x00000050620c20a1, model 0x0000005078842061
   BENCH FAIL

Memory dumps of a debug copy of the bench, compared with the model's pass
dumps, showed that capture, the template load and all 26 passes were exact.
The fault came after them: ``bdd_nms`` and ``bdd_refine`` took every read
strobe of the channel as their own, so NMS found candidates in pass data,
and the sorter accepted them. The unit harnesses could not see it, since
each ran one operation at a time. The control unit now gives each unit only
the strobes of its own operation.

Three more faults followed: a tile refused after a core reset did not set
TEMPLATE_LOST when the acknowledge and the reset met in one ``pclk`` cycle;
a link armed for a frame during its own reset; and the APB assertion did not
allow a master that drops an access in reset. The workload run's CYCLES
check compared the register with the wrong pattern's spacing and was
corrected in the bench.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before (ab41dc9)
     - After (af35467)
   * - passing
     - 0 of 11
     - 11 of 11
   * - ``FIGURE pattern_cycles``
     - none
     - 28,401
