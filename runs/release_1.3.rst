Release 1.3
===========

Nampula-DRU 1.3 is the block's 150 MHz speed grade: ``clk_core`` at
6.667 ns with release 1.2's function (a depth of 0xFFFF converts to
disparity 0), in release 1.1's outline with release 1.1's pins, so that the
chip can take either grade into the same slot. At 2,999.4 cycles per 1,000
pixels it delivers 50.0 Mpixel/s. It is a new layout: placement, clock tree
and routing are built afresh, with a clock branch per lane for the row
banks, a branch for the ISP ready registers, and the grade's own RTL patch
for the skid buffer's spare entry (specification, "Clocking of the 150 MHz
grade"). Releases 1.1 and 1.2 are rebuilt and signed off from the same
tree in the same run.

Commits and runs
----------------

================================ ===========================================
Item                             Value
================================ ===========================================
Release 1.2                      run r28 at b28eab5, records at 81c0abd and
                                 33d209f
Reading of release 1.1           run r29 (``runs/r29_grade_reading.rst``)
Tree variants                    run r30 (``runs/r30_grade_tree.rst``)
Development run                  r31 at 1b0ae50 (``runs/r31_grade_route.rst``)
Stopped clean run                r32 at 22ca7d8: the grade's build failed at
                                 its first step on the SRAM views, which
                                 release 1.1's build wrote at the same time
Build commit                     c66bc2c (run r33, ``make signoff`` from a
                                 clean clone, empty ``build/`` and ``HOME``,
                                 ``NUM_CORES=8 GRADE_CORES=6
                                 SIGNOFF_ARGS=--record``;
                                 ``runs/r33_make_signoff.rst``)
Release command                  ``signoff run signoff/nampula_dru_150.toml
                                 --release -j 6 --out
                                 build/signoff/release_r33`` in a copy of
                                 r33's grade tree (c66bc2c with both
                                 patches) on r33's grade build, with the
                                 grade's ``runs/signoff.csv`` rows of r33's
                                 database (from a ``--record`` run of the
                                 same configuration on it beside r33, whose
                                 rows were the same as r33's own, line for
                                 line)
Cores and run time               8 and 6 threads; r33 341 min (release 1.1
                                 and 1.2 sign-off and checks 9,108 s, the
                                 grade's 4,413 s; DRC took 3,293 s for
                                 release 1.1 alone); release run 15 min 13 s
CI                               ``.ci/run`` on a fresh clone of 2eb9675
                                 (this record before its CI line), empty
                                 ``HOME``, four cores: passed in 1,506 s,
                                 with the grade's design, bench, coverage
                                 and mutant checks in its copy
Lock                             in the project, ``signoff run
                                 signoff/nampula_dru_150.toml --only lock``
                                 passed (2 items) and the base
                                 configuration's lock check passed (3 items)
================================ ===========================================

Verdict lines
-------------

Run r33:

.. code-block:: text

   PASS the start is release 1.1's layout (08961fb1e8cc9ffc6ac2b742b21528a2e5d0fc5aa9c447d5bfe1c720fa5ff930)
   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS sign-off
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   PASS own checks on bad inputs, routed cases included
   SIGNOFF PASS nampula_dru_depth_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   PASS release 1.2 sign-off
   PASS release 1.2 power with the row banks counted by their cycles
   PASS release 1.2 scan shift through every chain
   PASS release 1.2 four-state reset check
   PASS release 1.2 floorplan and scan targets
   PASS release 1.2 routed recurrence slack
   PASS release 1.2 clock arrival
   PASS release 1.2 endpoints against release 1.1
   PASS release 1.2 patch paths and wires
   PASS release 1.2 masks against release 1.1
   PASS release 1.2 strict antenna deck
   PASS release 1.2 hand-off views
   PASS every ECO check failed on its bad input
   PASS every routed check of the change failed on its bad input
   PASS release 1.2 checks on bad inputs
   SIGN-OFF RUN: every step passed (9108 s)
   SIGNOFF PASS nampula_dru_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   PASS release 1.3 sign-off
   PASS release 1.3 pins at the floorplan
   PASS release 1.3 scan shift through every chain
   PASS release 1.3 four-state reset check
   PASS release 1.3 floorplan, spares and scan targets
   PASS release 1.3 routed recurrence, 0.15 ns in every lane
   PASS release 1.3 clock arrival
   PASS release 1.3 hand-off views, abstract against release 1.1's
   PASS release 1.3 power with the row banks counted by their cycles
   PASS release 1.2's hand-off views have run r28's checksums
   PASS release 1.2 hand-off views against run r28
   PASS every grade check failed on its bad input
   PASS release 1.3 checks on bad inputs
   GRADE RUN: every step passed (4413 s)

The release run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 164 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nampula_dru_150: 30 passed; not applicable: lock, frozen, rebuilt, levels

Figures
-------

Release 1.3's figures are from run r33, at its own period of 6.667 ns.
Release 1.2's and 1.1's are from run r28 and r25; run r33 rebuilt both and
signed them off with the same figures.

======================================== ================= ================= =================
Figure                                   Release 1.3 (r33) Release 1.2 (r28) Release 1.1 (r25)
======================================== ================= ================= =================
period                                   6.667 ns          7.52 ns           7.52 ns
setup, worst (func, slow)                +0.056 ns         +0.208 ns         +0.209 ns
hold, worst (fast)                       +0.050 ns         +0.041 ns         +0.038 ns
scan setup, worst (slow)                 +1.486 ns         met               met
port skew (func, slow)                   0.362 ns          0.280 ns          0.281 ns
clock slew                               127 ps            113 ps            113 ps
static IR drop                           0.100%            0.069%            0.069%
power by sign-off (``workload``)         40.01 mW          36.32 mW          36.30 mW
power with the banks by their cycles     51.85 mW          46.81 mW          46.80 mW
power target                             54.0 mW           48.0 mW           48.0 mW
throughput (cycles per 1,000 pixels)     2,999.4           2,999.4           2,999.4
recurrence first cycle, lanes 0 to 3     0.579, 0.490,     0.756, 0.693,     the same
                                         0.639, 0.463 ns   0.703, 0.775 ns
recurrence second cycle to ``A_ADDR``    1.123, 1.334,     1.613, 1.656,     1.613, 1.657,
                                         1.030, 0.973 ns   1.675, 1.640 ns   1.675, 1.640 ns
cells, synthesized                       22,712            22,478            22,478
cells, placed and routed                 29,781            29,653            29,653
spare cells                              324, none taken   324, 17 taken     324
utilization, routed without fill         62.78%            62.80%            62.80%
wire length                              1,661.0 mm        1,729.8 mm        1,722.8 mm
coverage, lines and branches             100%, 98.8%       100%, 98.8%       100%, 98.8%
mutants                                  the same two      30 of 30, 18 of   the same
                                         survivors (93,    20
                                         94)
======================================== ================= ================= =================

Energy per cycle: 51.85 mW at 150 MHz is 0.346 nJ a cycle, against
release 1.2's 46.81 mW at 133 MHz, 0.352 nJ.

Hand-off views
--------------

``make grade-handoff`` wrote the grade's views into
``build/grade150/work/handoff/`` and ``scripts/check_handoff.py`` passed on
them; ``make grade-check-lef`` compared the abstract with release 1.1's.

==================================== ============= ================== ======================
View                                 Bytes         SHA-256 (first 16) Against release 1.2
==================================== ============= ================== ======================
``nampula_dru.gds``                  42,243,332    4bcebc0c6af7f078   new layout
``nampula_dru.lef``                  12,830        00f20bf42b1d6830   release 1.1's file
``nampula_dru.v``                    4,989,659     7b957cd5e9559bc2   new netlist
``nampula_dru_slow_1p08V_125C.lib``  51,235        3befa84ef8aa7ac5   new timing
``nampula_dru_typ_1p20V_25C.lib``    51,223        f54cc6913697989d   new timing
``nampula_dru_fast_1p32V_m40C.lib``  51,232        5483a06c37b52291   new timing
``nampula_dru_slow_1p08V_125C.spef`` 32,935,836    cc92ede3ee8f3076   new
``nampula_dru_typ_1p20V_25C.spef``   32,935,833    37587ea3de06a36e   new
``nampula_dru_fast_1p32V_m40C.spef`` 32,935,836    71c4d70e46736b61   new
``nampula_dru.func.sdc``             60,428        b8d26c2e78981bf0   6.667 ns
``nampula_dru.scan.sdc``             60,448        a28f1ff39879786c   6.667 ns, scan 25 MHz
==================================== ============= ================== ======================

``runs/release_1.3_views.sha256`` holds the full checksums, as ``make
grade-handoff`` wrote them (``build/grade150/views.sha256``). The LEF is
release 1.1's file byte for byte (the same checksum as in the release 1.2
record). The slow Liberty states a clock insertion of 1.61 ns (min) to
2.23 ns (max), against 1.49 and 2.16 ns in release 1.2 (integration notes,
"Speed grade 150 MHz").

What was not run
----------------

* No crosstalk delay or noise analysis, as for releases 1.1 and 1.2.
* No chip-level timing run with the grade's views.
* The strict antenna deck (the release 1.2 record) was not run on the
  grade's GDS; sign-off's antenna check passed on it.
* The grade's routed block was built once at six threads (r33) and once at
  eight (r31); the two differ after routing, and only r33's is released.
