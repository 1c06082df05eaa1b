r06: first clock tree with the post-CTS hook
============================================

This run took the RTL of ``08812f5`` (flow at ``4f45ff5``) from synthesis
through the clock tree, to try the hook that reads the SDC again once the
tree is built (``SKIP_CTS_REPAIR_TIMING = 1``, ``flow/scripts/post_cts.tcl``).
Synthesis gave 25,333 cells, 23,586 standard cells and 8 macros without the
ABC buffers. Utilization at the floorplan rose to 53.14%, within the check's
52 to 54%.

The hook works as meant. The SDC written after it (``4_cts.sdc``) holds 122
port delays with a ``-reference_pin`` at a register near the mean clock
arrival, and repair then fixed hold with 919 buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 919 hold buffers.
   worst slack max -0.25
   worst slack min 0.04

The flow's -0.25 ns, with scan_en free and both corners loaded, is a gating
check at ``u_row_writer.u_fifo_gate.u_cell/GATE``. The tree clocks the
``sg13g2_slgcp_1`` cells about 0.7 ns after the clock pin and the registers
about 2.6 ns after it, so every gate's enable path loses about 1.9 ns.

=============================== ============ ============
Figure (func unless named)      placed       clock tree
=============================== ============ ============
slow setup WNS                  -0.021 ns    -0.098 ns
slow setup TNS                  -0.080 ns    -1.033 ns
slow hold WNS                   -0.469 ns    0.039 ns
fast setup WNS                  1.441 ns     1.369 ns
fast hold WNS                   -0.193 ns    0.049 ns
scan slow setup / hold WNS      --           2.733 / 0.039 ns
standard cells                  28,820       31,614
utilization                     60.32%       64.91%
=============================== ============ ============

The placed figures use ideal clocks, and the clock-tree figures estimated
parasitics, one corner a session (``scripts/report_timing.tcl``). The
worst lane recurrence after placement had 1.565 ns to spare. No routing was
run, so the gating miss and the tree's latency are still open for the
clock-tree step.
