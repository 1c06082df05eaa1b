r12: second ECO round on r08, and why the margins widened
==========================================================

The second round (``make eco2`` at ``442b37d``, four threads) repaired the
database of r11 on sign-off's extraction of it. Its repair saw 28
capacitance faults (with the 10% margin) and setup at -0.481 ns in the flow
SDC, where ``test_mode`` is free and times the reset bypass:

.. code-block:: text

   ECO before slow setup WNS -0.481 ns hold WNS 0.089 ns
   [INFO RSZ-0038] Inserted 5 buffers in 32 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0924] Routing 61 changed nets again.
   ECO after slow setup WNS 0.038 ns hold WNS 0.157 ns

Sign-off on the result (variant ``eco2``, DRC clean in 4,799 s) moved little:

================================== ================ ================
Item                               r11              r12
================================== ================ ================
setup, func, slow                  -0.030 ns (3)    -0.031 ns (3)
capacitance, slow                  10 pins, 425 fF  9 pins, 383 fF
slew, slow                         9 pins, 2.67 ns  met
hold                               +0.027 ns        +0.050 ns
================================== ================ ================

The setup miss moved back to lane 1's ``start_dir`` into ``max_hold``,
through cells that the round had resized and whose nets it had routed
again. The capacitance faults moved to the round's own new buffers
(``fanout6762``, 383 fF) and to ``u_row_control.row_width_m1[8]``. Each
round's repair sees a new net with no extracted parasitics, so it takes a
buffer's long output wire for a light load. Routing the touched nets again
moved their paths by up to 0.07 ns in either direction.

Fix
---

Both rounds now repair with wider margins (slew 20%, capacitance 30%, setup
0.15 ns) and let no net run longer than 800 um, which bounds a new net's wire
before it has been extracted (``4d4ab2e``). A third round on this database
with those settings was started to see their effect and stopped by hand
partway through detailed routing to free cores for the clean rebuild
(run r14), so it gave no figure.
