r02: derived outline, placement without timing repair
=====================================================

Same netlist as r01, on the derived die (1,695.84 x 1,130.22 um). Every flow
check and ``scripts/check_floorplan.py`` passed, and ``signoff run --early``
on ``3_place.odb`` passed lock, sdc, constrained and exceptions.

.. code-block:: text

   PASS  die 1695.84 x 1130.22 um, aspect 1.5005 within 1.49..1.51
   PASS  utilization at the floorplan 53.00% within 52..54% (982469 of 1853756 um2)
   SUMMARY func slow setup WNS -4.551 ns TNS -660.583 ns hold WNS -0.662 ns

ORFS's place stage repairs only slew, capacitance and fanout, so this WNS
is that of the mapped logic behind weak ``sg13g2_buf_1`` fanout trees. The
worst paths, by unit, with logic depth counted in cells:

=================== ========= ===== ================================================
Unit                Slack     Depth Path
=================== ========= ===== ================================================
``u_row_control``   -4.551 ns 24    ``older_count[0]`` to ``older_count[5]``
``u_row_writer``    -2.786 ns 24    ``word_rd[0]`` to ``word_count[4]``
lane 3              -2.276 ns 19    ``eval_pos[0]`` to ``read_pos[4]``
lane 1              -1.729 ns 30    ``eval_bank`` to ``prev_conv``
lane 0              -1.165 ns 36    ``eval_pos[1]`` to ``min_conv``
=================== ========= ===== ================================================

Decision: judge placement after setup repair. r03 tried ORFS's optional
``place_repair_timing`` step, and r04 moved setup repair into the place stage.
