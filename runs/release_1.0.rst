Release 1.0
===========

Nampula-DRU 1.0 is the routed block of run r19, variant ``eco2``. Its
release run passed sign-off's release bars with nothing open.

Commit and run
--------------

================================ ===========================================
Item                             Value
================================ ===========================================
Build commit                     8d81e16 (run r19, ``make signoff`` from a clean clone)
Release run commit               e08b0b4, which differs from 8d81e16 only in
                                 ``runs/`` (records, ``runs.csv`` and the
                                 ``signoff.csv`` that r19 wrote)
Variant and database             ``eco2``, ``6_final.odb`` and ``6_final.gds``
                                 of r19
Build command                    ``make signoff SIGNOFF_ARGS=--record``, empty
                                 ``build/`` and ``HOME``
Release command                  ``signoff run signoff/nampula_dru.toml
                                 --release -j 8`` on r19's build
Cores and run time               8 cores; r19 7,548 s, release run 801 s
================================ ===========================================

Verdict lines
-------------

Run r19, the last lines of sign-off and of ``scripts/signoff.sh``:

.. code-block:: text

   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   SIGN-OFF RUN: every step passed (3325 s)

The release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 796 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nampula_dru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No item misses, and ``signoff/pending`` is empty.

Main figures
------------

============================================ ===============================================
Figure                                       Value
============================================ ===============================================
setup slack, worst mode and corner           +0.053 ns, func, slow corner
hold slack, worst mode and corner            +0.052 ns, func, fast corner
slew, capacitance and fanout                 met; worst 0.479 ns and 51.6 fF on row bank pins
clock slew and port skew                     68 ps; 0.242 ns in func at the slow corner
static IR drop, VDD and VSS                  0.088% and 0.137%
``workload`` power, typical corner           64.86 mW (estimate, typical-only activity)
routed cells and utilization                 32,244 cells, 65.24% without fill
DRC and LVS                                  clean, no waiver
recurrence slack by lane, slow corner        1.144, 1.398, 1.634, 1.100 ns to ``A_ADDR``
clock insertion delay, each corner           1.50 to 2.29, 0.99 to 1.56, 0.70 to 1.12 ns
scan chains and flops                        8 chains of 643 and 644, 5,151 flops
============================================ ===============================================

The recurrence table (``make recurrence-table``) and the Liberty arc table
(``make liberty-arcs``) of r19 are in the integration notes, sections
"Recurrence margin" and "Timing".

Hand-off views
--------------

``make signoff`` built the views at its end, and ``scripts/check_handoff.py``
passed on them (``check_handoff: all passed``). ``make integration-tables
recurrence-table RELEASE_RUN=r19`` then wrote the tables of the integration
notes, and every arc of the Liberty table agreed with the block's own timing
within 0.4 ps.

==================================== ============= =================
View                                 Bytes         SHA-256 (first 16)
==================================== ============= =================
``nampula_dru.gds``                  43,148,152    dff4e69a3229602d
``nampula_dru.lef``                  12,834        578a585b407059bd
``nampula_dru.v``                    5,163,877     178e4dcb232ff9e8
``nampula_dru_slow_1p08V_125C.lib``  51,232        830c003b26f1d60f
``nampula_dru_typ_1p20V_25C.lib``    51,222        205e7a613a58ebf2
``nampula_dru_fast_1p32V_m40C.lib``  51,232        52b71360d1c54fc1
``nampula_dru_slow_1p08V_125C.spef`` 34,806,918    e354682c21d38c6a
``nampula_dru_typ_1p20V_25C.spef``   34,806,915    7ad424b15ea82a4c
``nampula_dru_fast_1p32V_m40C.spef`` 34,806,918    070f61e38f711a2e
``nampula_dru.func.sdc``             60,794        171281590bbd7eb0
``nampula_dru.scan.sdc``             60,814        633c162e31f61aa6
==================================== ============= =================

What was not run
----------------

* The views have not been used in a chip-level timing run.
* Neither crosstalk nor dynamic IR drop was analysed, and no
  electromigration limit was checked. Power and IR drop rest on the typical
  corner only.
* DRC and LVS treat the SRAM macros as black boxes.
* The scan chains were shifted in simulation. No test patterns were
  generated, so there is no fault coverage.
* Equivalence with the RTL was proved with ``scan_en`` at 0 only.
* The release run ran on r19's build in place, not on a second rebuild.
  The flow is repeatable at eight threads: r18 and r19, built from the same
  flow files, logged the same placement and ECO figures and the same
  sign-off figures.
* The lock check did not apply in either run, since the clones had no copy
  of the locked limits beside them. ``signoff lock`` in the working tree of
  the release commit printed ``LOCK PASS`` (0 of 1 locked files missing or
  changed).
