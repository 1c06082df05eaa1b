r14: two ECO rounds with wide margins on the clean database
===========================================================

The routed database of r13's clean rebuild (variant ``base``: 31,974 cells,
64.96%) was copied into a fresh clone of ``4d4ab2e`` and repaired there with
``make eco eco2 NUM_CORES=6`` (6,313 s): two rounds, each on sign-off's
extraction of the one before, with the margins of r12 (slew 20%,
capacitance 30%, setup 0.15 ns) and no new net longer than 800 um. The full
sign-off run and the own checks then ran on variant ``eco2`` at ``3ce81a3``
(``scripts/signoff.sh`` with ``--record``, twelve cores).

.. code-block:: text

   ECO before slow setup WNS -0.434 ns hold WNS -0.072 ns          (round 1)
   [INFO FLW-0931] Split clock net clknet_0_u_config.config_clk (16 loads) over 2 buffers.
   [INFO FLW-0935] Moved 20 registers off trunk nets.
   [INFO RSZ-0038] Inserted 132 buffers in 170 nets.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   [INFO FLW-0924] Routing 504 changed nets again.
   ECO after slow setup WNS 0.020 ns hold WNS 0.100 ns
   ECO before slow setup WNS -2.214 ns hold WNS 0.026 ns          (round 2)
   [INFO RSZ-0038] Inserted 17 buffers in 94 nets.
   [INFO RSZ-0051] Resized 52 instances: 52 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0924] Routing 134 changed nets again.
   ECO after slow setup WNS -0.104 ns hold WNS 0.111 ns

Diagnosis
---------

The second round started 2.2 ns short in the ECO's own view. That view uses
the flow SDC, in which ``test_mode`` is free and the reset bypass from the
``test_mode`` port (3.0 ns input delay) is timed into every register's
reset pin. The first round's 800 um cap on wire length had put
``sg13g2_buf_1`` repeaters into the reset tree (``max_length6814`` drives
291 fF in 1.82 ns), so 2,547 reset pins failed there. Neither sign-off mode
times that path: in ``func`` the same reset tree from the synchronizer
keeps +0.43 ns. The round spent its effort on those endpoints and stopped
at -0.104 ns on the row writer's word FIFO, which is a real ``func`` path.

Sign-off's timing checks on the result (``--only
parasitics,slack,clocks,electrical``) gave:

================================== ================= =================
Item                               r13 (one round)   r14 (two rounds)
================================== ================= =================
setup, func, slow                  -0.102 ns (8)     -0.129 ns (11)
worst path                         row writer        row writer
                                   ``column[0]`` to  ``column[0]`` to
                                   ``word_mem[100]`` ``word_mem[275]``
hold                               +0.022 ns         met
capacitance, slow                  14 pins, 404 fF   7 pins, 399 fF
slew, slow                         5 pins, 2.56 ns   5 pins, 2.557 ns
clock slew, typical                105.2 ps          met
================================== ================= =================

The full run with ``--record`` then ended in SIGNOFF OPEN: 26 checks pass,
among them DRC (3,923 s), LVS, gate-level simulation, equivalence, IR drop
(0.092% on VSS, 0.075% on VDD) and power (64.59 mW on ``workload`` at the typical
corner), and slack and electrical fail only on the rows of
``signoff/pending``. Hold is +0.047 ns at the fast corner and clock slew
115 ps at the typical one. The run wrote ``runs/signoff.csv``. The own
checks passed on the same database: scan flush, four-state reset,
floorplan and scan, routed recurrence slack, clock report and hand-off
views.

The second round halved the capacitance faults but did not close them, and
setup ended worse than one round with narrow margins. These are the three
repair attempts of the write bus and of setup on extracted parasitics (r11
and r12 on r08, r13 and r14 on the clean database). What limits them is
named above: the ECO times the wrong mode, and a round's new nets are
invisible to its own repair.

Next
----

* Read the flow SDC with ``test_mode`` held at 0 in the ECO, since the
  bypass is timed only in the scan mode at 25 MHz.
* Keep ``sg13g2_buf_1`` out of the ECO's repeaters, or drop the length cap
  for nets that have fanout trees of their own.
* Buffer the write bus's first hop in the flow, before routing, with a
  repeater at the centre of the lane array (the register's own wire is the
  one over 300 fF in every run).
* Read the row writer's word FIFO paths from ``column``, the worst in both
  clean runs and not among the misses on r08. Their depth and placement
  were not looked at yet.
