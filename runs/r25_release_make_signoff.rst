r25: clean make signoff of the release 1.1 sources
==================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from a fresh clone
of commit ``cb5088a`` with an empty ``build/`` and ``HOME``, in 1 h 30 min
(00:42 to 02:12 UTC), with run r24's last sign-off steps on the same
machine for its first minutes. Against run r24 (``933e30f``) the sources
add the row bank estimate's second model and the hand-off SPEF copy
without its header date, with a bad-input case for each
(``runs/r24_make_signoff_repeat.rst``). The flow's inputs are those of
runs r23 and r24.

.. code-block:: text

   PASS no hold buffer on the shared address segment
   ECO CHECK .../base/6_final.odb setup WNS 0.071 ns (0 failing), hold WNS 0.001 ns (0 failing)
   ECO CHECK .../eco/6_final.odb setup WNS 0.183 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input
   ECO CHECK .../eco2/6_final.odb setup WNS 0.196 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input
   PASS  power        3 of 3 items passed, 200 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS sign-off
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   TEST PASS
   PASS own checks on bad inputs, routed cases included
   SIGN-OFF RUN: every step passed (2181 s)

``--record`` wrote ``runs/signoff.csv`` with the content of runs r23 and
r24 (no difference in ``git status``). The bad-input step gave 23 ``OK``
lines and no ``MISS``, the new ``handoff_spef_undated``,
``handoff_spef_dated`` and ``bank_power_state`` among them.

Figures
-------

Every figure equals run r23's, which ``runs/r23_make_signoff_clean.rst``
lists with release 1.0's beside it: setup +0.209 ns (func, slow), hold
+0.038 ns (fast), power 36.30 mW, 29,653 cells, 62.80% utilization, the
recurrence at 1.613, 1.657, 1.675 and 1.640 ns in the second cycle (lanes 0
to 3), 20 hold buffers on recurrence nets ahead of the lane muxes and none
on the shared segment. Sign-off's per-instance power is the same file as
run r24's (``cmp``), so the power by group is r23's
(``runs/r23_power_groups.inc``).

``make integration-tables recurrence-table bank-power RELEASE_RUN=r25``
and ``make spare-table`` wrote the tables of the integration notes; against
r23's, only the run label changed, and the bank table gained the column
with independent enables. ``make picture`` wrote the same bytes as r23's
picture.

Hand-off views
--------------

Every view has the SHA-256 that ``runs/release_1.1.rst`` gives. The GDS,
LEF, netlist, Liberty views and SDCs are those of runs r23 and r24. The
three SPEFs, copied with an empty ``*DATE`` line, have the checksums that
the same copy of run r24's SPEFs gave, so the extraction itself repeated
between the two runs.
