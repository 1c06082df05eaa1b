r11: routed ECO on sign-off's extraction
========================================

Run r10 left setup, hold, the write bus and two clock faults open. The
flow's own figures could not find them: its final report read +0.06 ns on
the path where sign-off reads -0.322 ns, since sign-off's extraction gives
about 12% more wire capacitance. This run repairs the routed database of r08
directly against sign-off's SPEF (``flow/scripts/eco.tcl``, one SPEF for each
of the slow and fast corners, the flow SDC with ``scan_en`` and
``test_mode`` free). It ran from the working tree that became ``761da7f``,
on the r08 database, with four and then six threads.

Steps
-----

* Clock nets over the fanout limit of 8 are split between copies of their
  buffer, each copy at the centre of its loads. Only the configuration
  clock's root (16 loads) needed it.
* Registers that the tree builder hung on a trunk net more than 150 um from
  its buffer move to the nearest leaf net below that trunk with room for
  them (18 registers). A first version that moved every register and dummy
  load off trunks (84) was dropped, as it rebuilt much of the tree's
  balance for three pins.
* ``repair_design`` with 10% slew and capacitance margins, then
  ``repair_timing -setup`` with a 0.05 ns margin.
* ``repair_timing -hold`` with a 0.05 ns margin while the 1,966 nets of the
  recurrence, from the read-data registers to ``A_ADDR``, are dont_touch, so
  the delay for the held addresses lands on the ``min_hold`` and
  ``max_hold`` branches. A delay cell goes in front of any endpoint still
  short, unless it is a row bank pin.
* Only new and resized cells are legalized, the rest locked. The wires of
  every net whose pins changed or moved are removed, and the router routes
  them again, with up to three rounds of antenna repair. Fill follows.

.. code-block:: text

   ECO before slow setup WNS -0.322 ns hold WNS -0.034 ns
   ECO before fast setup WNS 1.574 ns hold WNS -0.045 ns
   [INFO RSZ-0038] Inserted 39 buffers in 56 nets.
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 141 hold buffers.
   [INFO FLW-0924] Routing 448 changed nets again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The router's first pass met 2,366 violations and cleared them in four; the
three antenna rounds took 32, 4 and then no diodes. The whole ECO took
about 40 minutes, most of it in the router's pin access, which it repeats
after each antenna round.

Sign-off on the result
----------------------

A full sign-off run on the result (variant ``eco``) gave:

================================== ================ ================
Item                               r10 (before)     r11 (after)
================================== ================ ================
setup, func, slow                  -0.322 ns (28)   -0.030 ns (3)
hold, every mode and corner        -0.045 ns (16)   +0.027 ns (fast)
clock slew at typical              186.6 ps         102.1 ps
clock fanout                       16               met
capacitance, slow                  39 pins, 512 fF  10 pins, 425 fF
slew, slow                         75 pins, 3.26 ns 9 pins, 2.67 ns
================================== ================ ================

DRC, LVS, routing, antenna, IR drop (0.10%) and the function checks pass on
the result as they did on r08 (DRC 4,055 s).

The remaining setup miss is the depth port's ``s_depth_tvalid`` into the
``s_depth_tready`` register. The remaining capacitance faults are on
buffers that this round added: their new output nets had no extracted
parasitics while the round repaired, so it saw them too light. A second
round on a fresh extraction (``make eco2``) is the fix. Both rounds are now
part of ``make signoff``.
