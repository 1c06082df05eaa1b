Run r31: the grade routed and signed off (development run)
==========================================================

Run r31 took variant a3 of run r30 (commit ``1b0ae50``, the sources and flow
of the grade) through global and detailed routing, the final stage and both
ECO rounds, at 8 threads in a development ``build/``, and signed it off
from the grade's copy with ``make grade-signoff SIGNOFF_ARGS=--record``. It
is a development run: the copy was written from the work tree, not from a
clean clone, and release 1.1 was not rebuilt beside it.

======================= =========== ============================================
Stage                   Time        Result
======================= =========== ============================================
global route            3 min 35 s  no overflow; WNS -0.17 ns on the flow's
                                    global-route estimate (reset tree)
detailed route          7 min 28 s  0 violations, antenna repair clean
ECO round 1             about 8 min setup +0.104 to +0.120 ns, hold -0.006
                                    (2 failing) to +0.046 ns
ECO round 2             about 8 min setup +0.163 ns, hold +0.050 ns
sign-off                32 min      SIGNOFF PASS, DRC 1,898 s of it
======================= =========== ============================================

The ECO figures are the flow constraints on sign-off's extraction, from the
round's own check (``eco_check.tcl``).

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS nampula_dru_150: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, record
   figures: ... power_mw=40.025 period_ns=6.667 setup_slack_ns=0.1626
   hold_slack_ns=0.049989 ...

The lock check has no lock in the copy, as for release 1.2, and the record
check wrote the grade's first rows to ``runs/signoff.csv``. The goals
(``period_ns`` at most 6.667, ``power_mw`` at most 54.0, ``clock_slew_ps``
at most 150, and the locked ones) and the fault (the depth patch taken out
fails ``bench``) passed.

Worst path by class, before (release 1.1's block at 6.667 ns, run r29) and
after, both on sign-off's extraction at the slow corner:

=========================== ======= =======
Class                       r29     r31
=========================== ======= =======
output stage                -0.644  +0.165
lane, other registers       -0.622  +0.163
row writer                  -0.473  +0.503
control                     -0.430  +0.385
lane control to ``A_ADDR``  -0.335  +0.325
recurrence, first cycle     -0.160  +0.471
output ports                +0.631  +0.219
=========================== ======= =======

The recurrence, from ``make grade-recurrence`` (slow corner, ns):

==== =========== ============ ============= ========== =============== ======
Lane First cycle To ``A_ADDR`` To candidates Bank clock Read-data clock Skew
==== =========== ============ ============= ========== =============== ======
0    0.576       1.162        0.667         1.936      2.342           0.406
1    0.483       1.312        0.915         1.981      2.215           0.234
2    0.633       1.039        0.247         2.059      2.379           0.321
3    0.471       0.953        0.718         2.000      2.289           0.289
==== =========== ============ ============= ========== =============== ======

Every lane keeps 0.247 ns or more in both cycles, against the floor of
0.15 ns. The skews grew by up to 0.09 ns from the tree's estimate of run
r30, since the bank branches extract lighter than the register tree's
leaves.

Power: sign-off gives 40.02 mW for the workload at the typical corner
(clock 9.98 mW, registers 13.85, banks 12.59), and 51.86 mW with the banks
counted by their cycles (``make grade-bank-power``), against 54.0 mW. The
estimate after the tree in run r30 was 51.82 mW less its bias.

Project checks
--------------

All passed on this run's database: the scan flush of all eight chains, the
four-state reset check on the grade's RTL, the floorplan check with 324
spare cells (1.10% of the other cells), the pins of the floorplan against
the pin file, the hand-off views with their check, the abstract against
release 1.1's (65 pins, 107 shapes, and in fact the same file byte for
byte), the clock report, release 1.2's views against run r28's checksums
(read from run r28's build), and every grade bad-input case (with release
1.1's database and views of run r28).

Not run
-------

No clean ``make signoff`` has built the three releases together yet, so
this run does not show that the grade's build survives release 1.1's and
the ECO's targets, nor the thread counts of that run. The grade's
``--release`` was started on this database after these checks.
