r13: make signoff from a clean checkout
=======================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit ``761da7f``, with
an empty ``build/`` and an empty ``HOME``. It rebuilt every stage from the
sources (synthesis, floorplan, placement, clock tree, global and detailed
routing, fill, GDS), ran the ECO of that commit (one round, margins of 10%
and 0.05 ns), then ``scripts/signoff.sh``: the full sign-off run and the
project's own checks on the result. It took 10,771 s and ended with exit
code 2, because the verdict was not SIGNOFF PASS.

.. code-block:: text

   SIGNOFF FAIL nampula_dru (not signed off): 25 passed; failed: slack, clocks, record; open: electrical
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   SIGN-OFF RUN: 1 failed: sign-off

``lock`` reads N/A in a clone that has no locked copy beside it, as in CI.

Results
-------

==================================== =====================================
Item                                 Figure
==================================== =====================================
synthesized cells                    25,234 (23,517 without ABC buffers)
routed cells, without fill           32,087
utilization, routed core             65.04% (86.42% with fill)
setup, func, slow                    -0.102 ns, 8 endpoints, row writer
                                     ``column[0]`` to ``word_mem[100]``
hold, every mode and corner          +0.022 ns (fast)
capacitance, slow                    14 pins over 300 fF, worst
                                     ``u_row_writer.wr_data[11]`` 404 fF
slew, slow                           5 pins over 2.507 ns, worst 2.56 ns
clock slew, typical                  105.2 ps
static IR drop                       0.09%
power, ``workload``, typical         64.50 mW
DRC, LVS, routing, antenna           pass (DRC 4,357 s)
recurrence slack, slow, lanes 0 to 3 0.836, 1.018, 0.966, 1.265 ns
==================================== =====================================

The ``slack`` and ``clocks`` checks also failed on two stale rows of
``signoff/pending`` (hold and clock slew), under which nothing failed any
more. ``record`` failed since no run had written ``runs/signoff.csv``.

The ECO of this commit repaired the clean database from setup -0.434 ns
and hold -0.078 ns (its own reading with sign-off's SPEF) to an estimated
+0.003 ns, and extraction then read -0.102 ns. The two-round ECO with wider
margins of ``4d4ab2e`` ran on the same clean database as run r14.
