Release 1.1
===========

Nampula-DRU 1.1 is the routed block of run r25, variant ``eco2``. It keeps
the function, outline, pins, modes and port budgets of release 1.0 and
lowers the ``workload`` power from 64.86 to 36.30 mW by sign-off's figure
(46.80 mW with the row banks counted by their cycles) with a planned clock
tree and 133 RTL clock gates. It adds 324 spare cells for metal-only
changes.

Commits and runs
----------------

================================ ===========================================
Item                             Value
================================ ===========================================
Release 1.0                      run r19 at 8d81e16, released at 409fe30
Build commit                     cb5088a (run r25, ``make signoff`` from a
                                 clean clone, empty ``build/`` and ``HOME``;
                                 every project check passed in the run)
Earlier builds of the same flow  r23 at d439cb3 (two own checks then failed
                                 on the spare cells and were corrected), r24
                                 at 933e30f on another machine; both gave
                                 r25's figures
Release command                  ``signoff run signoff/nampula_dru.toml
                                 --release -j 8`` on r25's build at
                                 cb5088a (with r25's ``runs/signoff.csv``),
                                 its own output folder
Steps                            r20 (ECO round, address hold, GDS), r21
                                 (planned tree alone), r23 to r25 (all)
Cores and run time               8 cores; r25 1 h 30 min, release run
                                 7 min 8 s
CI                               ``.ci/run`` on a fresh clone of af9e21d
                                 (this record before this line), empty
                                 ``HOME``, four cores: passed in 498 s
================================ ===========================================

Verdict lines
-------------

Run r25 (``runs/r25_release_make_signoff.rst``):

.. code-block:: text

   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS sign-off
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   PASS own checks on bad inputs, routed cases included
   SIGN-OFF RUN: every step passed (2181 s)

The release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 384 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nampula_dru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

No item misses, ``signoff/pending`` is empty, and the goals include the
release's power target (``power_mw 36.304 (at most 48)``).

Main figures
------------

============================================ ==================== ====================
Figure                                       1.1 (r25)            1.0 (r19)
============================================ ==================== ====================
``workload`` power, typical corner (target   36.30 mW             64.86 mW
48.0 mW), sign-off
the same with the row banks counted by       46.80 mW             not estimated
their cycles
setup slack, worst mode and corner           +0.209 ns            +0.053 ns
hold slack, worst mode and corner            +0.038 ns            +0.052 ns
clock slew (150 ps) and port skew (0.5 ns)   113 ps, 0.281 ns     68 ps, 0.242 ns
static IR drop, VDD and VSS                  0.063% and 0.069%    0.088% and 0.137%
slew and capacitance, worst                  0.528 ns, 60.3 fF    0.479 ns, 51.6 fF
routed cells and utilization                 29,653, 62.80%       32,244, 65.24%
clock gates and spare cells                  133 and 324          11 and 0
DRC and LVS                                  clean, no waiver     clean, no waiver
recurrence, second cycle, by lane            1.613, 1.657, 1.675, 1.144, 1.398, 1.634,
                                             1.640 ns             1.100 ns
recurrence, first cycle, by lane             0.756, 0.693, 0.703, 1.070, 0.858, 0.924,
                                             0.775 ns             0.676 ns
clock mean arrival, slow/typ/fast            2.078/1.285/0.843 ns 2.079/1.332/0.912 ns
throughput, cycles per 1,000 pixels          2,999.4              2,999.4
============================================ ==================== ====================

Power by group, from sign-off's per-instance report of each run
(``scripts/power_groups.py``; run r25's report is the same file as r23's
and r24's):

.. include:: r23_power_groups.inc

The row banks are carried as fixed (review row R4-1). Sign-off weights
their per-state energies by the product of the three enables' duties, as
if the enables were independent, which reproduces its bank figure to
0.02%; counted by their read and write cycles, the banks take 21.59 mW
rather than 11.17 mW (integration notes, "Row bank power").

Hand-off views
--------------

``make signoff`` built the views at its end, and ``scripts/check_handoff.py``
passed on them (``check_handoff: all passed``), with empty header dates in
the GDS and the SPEFs. Run r24 built the GDS, LEF, netlist, Liberty views
and SDCs with the checksums below on another machine; its SPEFs differed
only in the header date, and copied with the date emptied they gave r25's
checksums. ``make integration-tables recurrence-table bank-power
RELEASE_RUN=r25`` then wrote the tables of the integration notes.

==================================== ============= =================
View                                 Bytes         SHA-256 (first 16)
==================================== ============= =================
``nampula_dru.gds``                  42,405,788    08961fb1e8cc9ffc
``nampula_dru.lef``                  12,830        00f20bf42b1d6830
``nampula_dru.v``                    4,988,288     c16c5dcf0a1669e8
``nampula_dru_slow_1p08V_125C.lib``  51,231        5a9a722f1136b330
``nampula_dru_typ_1p20V_25C.lib``    51,221        3874a15d9a57e564
``nampula_dru_fast_1p32V_m40C.lib``  51,232        1b424417b3d40d41
``nampula_dru_slow_1p08V_125C.spef`` 33,235,221    7ec44d962062de5f
``nampula_dru_typ_1p20V_25C.spef``   33,235,218    69de8fa6d737426a
``nampula_dru_fast_1p32V_m40C.spef`` 33,235,221    eb06e6559a2a13ef
``nampula_dru.func.sdc``             59,574        2f79b03897eef865
``nampula_dru.scan.sdc``             59,594        fc9e3486d4d3a368
==================================== ============= =================

A chip team must take again the clock insertion delay at each corner, the
Liberty views and the power (integration notes, "Changes in release 1.1").

What was not run
----------------

* The SPEF checksums were reproduced by r25 against r24's extraction with
  the date emptied, not by a third build of cb5088a.
* The views have not been used in a chip-level timing run.
* Neither crosstalk nor dynamic IR drop was analysed, and no
  electromigration limit was checked. Power and IR drop rest on the typical
  corner only, and the activity comes from a run without cell delays.
* DRC and LVS treat the SRAM macros as black boxes.
* The scan chains were shifted in simulation. No test patterns were
  generated, so there is no fault coverage.
* Equivalence with the RTL was proved with ``scan_en`` at 0 only.
* The lock check did not apply in the clean clone, since it had no copy of
  the locked files beside it.
