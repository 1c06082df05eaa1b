Run r33: clean ``make signoff`` of releases 1.1, 1.2 and 1.3
=============================================================

Run r33 is ``make signoff NUM_CORES=8 GRADE_CORES=6 SIGNOFF_ARGS=--record``
on a fresh clone of ``c66bc2c``, with an empty ``build/`` and an empty
``HOME``. It wrote the grade's copy, the SRAM views, then built the grade on
six threads beside release 1.1 on eight, made the release 1.2 change on
release 1.1's routed block, and ran sign-off and every project check of the
three releases (``scripts/signoff.sh``, then ``scripts/grade_checks.sh``).

Run r32, the same command on ``22ca7d8``, was stopped after 35 minutes: the
grade's build had failed at its first step, because it and release 1.1's
build wrote the SRAM views at once (``mv: cannot stat ... .lib.tmp``).
``make signoff`` now writes the views before the two builds start
(``c66bc2c``).

Timeline
--------

============================== ============= =================================
Step                           Wall clock    Result
============================== ============= =================================
grade copy, views              18:49         patches applied with no fuzz
release 1.1 build (8 threads)  18:49-20:35   both ECO rounds passed their check
grade build (6 threads)        18:49-20:44   see below
release 1.2 change             20:35-20:45   start checksum of release 1.1's
                                             GDS passed
release 1.1 sign-off           20:45-21:39   SIGNOFF PASS (DRC 3,293 s)
release 1.1 own checks         21:39-21:47   all passed
release 1.2 sign-off           21:47-22:52   SIGNOFF PASS
release 1.2 own checks         22:52-23:17
grade sign-off, checks         23:17-00:30  see the verdict lines
============================== ============= =================================

CI (``.ci/run`` on a fresh clone of ``c66bc2c``, four cores) ran beside the
build from 20:45 and passed in 1,209 s, which slowed release 1.1's DRC.

The grade's build
-----------------

The tree stage gave the same bank branches as variant a3 of run r30, tap for
tap and to the picosecond (lane skews 0.314, 0.228, 0.276 and 0.245 ns at
the tree's estimate), so placement and the tree repeat at six threads. The
routed block does not repeat run r31's, which ran at eight threads:

==================== ============================ ============================
ECO check (flow SDC) r31 (8 threads)              r33 (6 threads)
==================== ============================ ============================
routed input         setup +0.104, hold -0.006    setup +0.105, hold -0.005
                     (2 failing)                  (2 failing)
after round 1        setup +0.120, hold +0.046    setup +0.045, hold +0.046
after round 2        setup +0.163, hold +0.050    setup +0.042, hold +0.050
==================== ============================ ============================

Round 1's hold repair cost 0.06 ns of setup on the ``m_isp_tready`` paths,
which round 2 did not win back. The round check fails a round only when a
negative slack gets worse or more endpoints fail, so both rounds passed.

Worst path by class
-------------------

Setup at the slow corner on sign-off's extraction with the grade's function
constraints (``scripts/grade_reading.tcl``), before (release 1.1's block at
6.667 ns, run r29) and after (the grade's routed block):

=========================== ======= ======= ======= ======================================
Class                       r29     r31     r33     Worst path in r33
=========================== ======= ======= ======= ======================================
output stage                -0.644  +0.165  +0.056  ``m_isp_tready`` to ``spare_valid``
lane, other registers       -0.622  +0.163  +0.120  lane 2 ``eval_bank`` to ``max_conv``
row writer                  -0.473  +0.503  +0.449  ``state[3]`` to ``pack[14]``
control                     -0.430  +0.385  +0.395  reset synchronizer to the bank gate
lane control to ``A_ADDR``  -0.335  +0.325  +0.353  lane 3 ``eval_pos[1]`` to ``A_ADDR[3]``
recurrence, first cycle     -0.160  +0.471  +0.463  lane 3 ``A_DOUT[10]`` to ``bank0_data[10]``
output ports                +0.631  +0.219  +0.214  ``m_isp_tdata[8]`` register to its port
=========================== ======= ======= ======= ======================================

The recurrence (``make grade-recurrence``, slow corner, ns):

==== =========== ============ ============= ========== =============== ======
Lane First cycle To ``A_ADDR`` To candidates Bank clock Read-data clock Skew
==== =========== ============ ============= ========== =============== ======
0    0.579       1.123        0.690         1.937      2.348           0.411
1    0.490       1.334        0.909         1.984      2.212           0.228
2    0.639       1.030        0.239         2.064      2.385           0.321
3    0.463       0.973        0.721         1.999      2.283           0.283
==== =========== ============ ============= ========== =============== ======

Every lane keeps 0.239 ns or more in both cycles, against the floor of
0.15 ns.

Sign-off figures of the grade
-----------------------------

From the grade's sign-off in this run (``report.json``):

============================== ==============================================
Figure                         Value
============================== ==============================================
setup, worst (func, slow)      +0.056 ns, ``m_isp_tready`` to ``spare_valid``
hold, worst (fast)             +0.050 ns, lane 1 ``write_data[1]`` to
                               ``A_DIN[1]``
scan setup, worst (slow)       +1.486 ns
port skew                      0.362 ns
clock slew                     126.7 ps (goal 150)
static IR drop                 0.100% (1.204 mV)
power, ``workload``, typical   40.01 mW; 51.85 mW with the banks by their
                               cycles (``make grade-bank-power``, target 54.0)
cells                          22,712 synthesized, 29,781 placed
wire length                    1,661.0 mm
coverage                       100% of lines, 98.8% of branches
mutants                        30 of 30 and 18 of 20 (survivors 93 and 94)
fault                          the depth patch taken out fails ``bench``
============================== ==============================================

The figures that ``--record`` wrote to ``runs/signoff.csv`` for all three
configurations: release 1.1's and 1.2's rows equal those of run r28, and
the grade's replace those of the development run r31. Release 1.2's
hand-off views had run r28's checksums, and its start checksum showed
release 1.1's GDS unchanged, so releases 1.1 and 1.2 rebuilt as released.

The grade's power: clock tree, registers and logic come from sign-off's
analysis of the ``workload`` activity at the typical corner; the row banks
are counted by their read, write and idle cycles (12.59 mW by sign-off,
24.35 mW by their cycles).

Verdict lines
-------------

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

The whole command took 341 min (``real 341m0.6s``), ending at 00:30.
