r07: a shallower clock tree
===========================

Cause
-----

Run r06 built the tree with a buffer every 100 um along its trunks. Most of
its levels were repeaters with a fanout of one or two, so a register sat 12
``sg13g2_buf_16`` deep, and the mean clock arrival at the registers was
2.49 ns at the slow corner. The gated trees were as deep, so each clock gate
was clocked 0.7 to 1.4 ns ahead of its registers:

.. code-block:: text

   clock_tree_synthesis ... -distance_between_buffers 100 -sink_clustering_size 8
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 12.
   GATE u_row_writer.u_fifo_gate.u_cell   CLK 1.044 sinks 453 mean 2.454 gap 1.411

The flow's gating miss of -0.25 ns is not the enable logic itself. In the
flow's SDC, ``test_mode`` is free, with its 3.0 ns budget counted from the
mean register arrival. It reaches ``u_row_writer.u_fifo_gate.u_cell/GATE``
through the reset bypass mux (``_16458_``), so every nanosecond of gap is
lost from that budget. Both sign-off modes hold ``test_mode`` by case
analysis. In func at the slow corner, the real enable path from
``u_row_writer.column[1]`` met by 0.07 ns in r06.

Fix
---

``CTS_BUF_DISTANCE`` went from 100 to 200 um, within the 50 to 200 um that
the kit's notes give. Hold repair in the post-CTS hook ran with every net of
the lane recurrence (1,917 nets from the 384 read-data registers to
``A_ADDR``) set dont_touch.

Result
------

The tree has 1,155 buffers and 59 delay buffers (r06: 1,303 and 67), at most
8 deep. The mean register arrival fell to 2.20 ns and the row writer's gap to
1.25 ns. The enable path from ``column[1]`` now meets by 0.14 ns in func at
the slow corner. The flow still reads -0.229 ns on the ``test_mode`` path,
which repair cannot reach.

Holding the whole recurrence was wrong. The read-data registers also drive
scan inputs on the same nets, and those could not be buffered:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |  0 |  793 |  0 | +1.1% | -0.179 | -1.156 | u_row_writer.word_mem[102]$_DFFE_PN0P_/SCD

Run r08 holds only the 64 nets into the ``A_ADDR`` pins, which is where the
resizer puts a hold buffer for an ``A_ADDR`` endpoint.

========================== ============ ============
Figure (func)              r06          r07
========================== ============ ============
slow setup WNS             -0.098 ns    -0.02 ns
slow hold WNS              0.039 ns     0.11 ns
fast hold WNS              0.049 ns     -0.18 ns
mean register arrival      2.49 ns      2.20 ns
clock buffers              1,370        1,214
========================== ============ ============

The r07 figures come from one session a corner on the func SDC, with
estimated parasitics.
