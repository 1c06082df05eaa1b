r03 to r05: setup repair in the place stage
===========================================

Cause
-----

With the row writer and row control as they stood after ``27b42ea``, the
placed design missed by 2.885 ns before repair. ORFS's optional
``place_repair_timing`` step (r03) sized 133 cells up and added 78 buffers,
and brought func at the slow corner to WNS -0.049 ns.

.. code-block:: text

       0* | ... |   -2.885 |  -47.6 |  -4821.0 |   7080 | g_lane\[3\].u_lane/min_conv$_DFFE_PN0P_/D
    final | ... |   -0.006 |   -0.0 |     -0.0 |      1 | u_output.lane_count\[8\]$_DFFE_PN0P_/D

That step's database is not what CTS reads, so r04 put setup repair into
``POST_DETAIL_PLACE_TCL`` (``flow/scripts/post_place.tcl``). In r04 the
floorplan check then failed, because that session had no dont-use list and
repair swapped three scan flops for ``sg13g2_sdfrbp_2``:

.. code-block:: text

      g_lane\[1\].u_lane/eval_bank$_DFFE_PN0N_ is sg13g2_sdfrbp_2
   FAIL  all 5151 flops are sg13g2_sdfrbp_1 (3 not)

Fix
---

The hook sets ``DONT_USE_CELLS`` before repair, as does the post-CTS hook.
r05 ran the committed RTL (``44e3b24``) from synthesis with it.

Results
-------

======================================= ============ ============ ============
Figure                                  r02          r04          r05
======================================= ============ ============ ============
func slow setup WNS                     -4.551 ns    -0.049 ns    -0.049 ns
func slow setup TNS                     -660.583 ns  -0.246 ns    -0.246 ns
func fast setup WNS                     1.398 ns     1.490 ns     1.490 ns
scan slow setup WNS                     0.645 ns     2.818 ns     2.818 ns
hold WNS, ideal clocks, not repaired    -0.662 ns    -0.490 ns    -0.490 ns
lane recurrence WNS, worst lane         0.349 ns     1.785 ns     1.785 ns
placed standard cells                   28,385       28,599       28,605
utilization, placed                     60.11%       60.20%       60.20%
global route overflow (estimate)        --           --           0
floorplan check                         pass         fail         pass
======================================= ============ ============ ============

In r05 the worst paths are in ``u_row_writer`` (``column[0]`` to
``word_mem[109]``, -0.049 ns, depth 25), ``u_output`` (``record_rd_ptr[1]``
to ``lane_count[8]``, -0.046 ns, depth 23) and lane 2 (``eval_pos[1]`` to
``prev_conv``, -0.012 ns, depth 35). The target at placement, WNS no worse
than -0.38 ns, is met. The recurrence's second cycle has 1.785 to 2.002 ns
to spare in every lane.

The global route estimate (``scripts/route_estimate.tcl``, no detailed
routing) used 50% of Metal2, 43% of Metal3 and 13% of Metal4 and Metal5,
with no overflow. Hold is not judged before the clock tree. Detailed
routing, DRC and IR drop were not run.
