r19: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
8d81e16 with an empty ``build/`` and ``HOME``, on eight cores, in 7,548 s.
Against r18 (commit 7553b4f) the only change is the sign-off feed points,
written again from the widened floorplan's grid.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  ir           2 of 2 items passed, 481 s
   PASS  lvs          10 of 10 items passed, 639 s
   PASS  drc          3 of 3 items passed, 2955 s
   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   SIGN-OFF RUN: every step passed (3325 s)

The lock check does not apply because the clone has no copy of the locked
limits beside it. The ``record`` check does not apply to a ``--record`` run,
which wrote ``runs/signoff.csv``.

The placement, the clock tree and both ECO rounds logged the same figures as
r18, and sign-off's figures equal r18's: setup +0.053 ns
(``u_output.merge_lane[1]`` to ``merge_lane[0]``, func, slow), hold
+0.052 ns (fast), worst slew 0.479 ns and worst capacitance 51.6 fF (row bank
pins), clock slew 68 ps, port skew 0.242 ns, 32,244 cells at 65.24%,
64.86 mW in ``workload`` at the typical corner, and a static drop of 0.137%
on VSS and 0.088% on VDD.

The routed recurrence keeps 1.144, 1.398, 1.634 and 1.100 ns to ``A_ADDR``
in lanes 0 to 3 and 0.676 ns at least in the first cycle (lane 3). The ECO
again passed through -0.764 ns on 743 endpoints after its first round, as
recorded in r17.
