Run r27: clean make signoff with the depth ECO
===============================================

Run r27 was ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
clone of commit ``292098e``, with empty ``build/`` and ``HOME``. It rebuilt
release 1.1, made the release 1.2 change on it and signed off both. One own
check of release 1.1 failed, so the run is no sign-off; run r28 repeated it
after the fix.

What passed
-----------

Release 1.1's rebuilt hand-off GDS had the recorded checksum
``08961fb1e8cc9ffc``, so the change started, and its routing took the same
two rounds as in run r26 (5 violations naming the same three held nets,
then none; 46 of 47 routed nets changed wiring).

.. code-block:: text

   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nampula_dru_depth_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS  block 46.812 mW with the banks counted by their cycles, at most 48.0 mW
   ENDPOINT CHECK: no endpoint outside the patch lost more than 0.0005 ns

Every release 1.2 check passed: sign-off, power, scan flush, reset check,
floorplan and scan, recurrence, clock arrival, endpoints, patch report,
masks, the strict antenna deck (no violation), hand-off views and the bad
input cases. The run took 2 h 27 min.

.. code-block:: text

   SIGN-OFF RUN: 1 failed: own checks on bad inputs, routed cases included

What failed
-----------

.. code-block:: text

   MISS  eco_worse: failed without 'ECO CHECK FAIL' (see build/test_checks/eco_worse.log)
   [ERROR FLW-0951] Missing build/signoff/parasitics_base/parasitics/slow_1p08V_125C.spef.

The ECO's make file defined ``ECO_PARASITICS`` for the kept release 1.2
extraction, and the Makefile's ECO rounds use a variable of the same name
for their input extraction. The later definition won, so both rounds wrote
and read their extraction in ``build/signoff/nampula_dru_depth_eco`` rather
than ``parasitics_base`` and ``parasitics_eco``. The rounds' results did not
change (the rebuilt GDS had release 1.1's checksum), but the bad-input case
``eco_worse`` reads ``parasitics_base`` and failed on the missing file. Run
r26 had not shown it, because its build held r25's folders.

Fix: the kept extraction is now ``ECO_KEPT_PARASITICS`` (``b28eab5``), and
no other variable is defined twice across the Makefile and its included
files. r28 started from that commit.
