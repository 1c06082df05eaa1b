Release 1.2
===========

Nampula-DRU 1.2 is release 1.1's routed block with a metal-only change: a
depth of 0xFFFF converts to disparity 0, as a depth of 0 does. 17 spare
cells take an all-ones test of the depth converter's input register and
merge it into the divider's zero test. No cell was added, removed, moved or
resized, and the base layers, top metals, pins, outline, clock tree and scan
chains are release 1.1's.

Commits and runs
----------------

================================ ===========================================
Item                             Value
================================ ===========================================
Release 1.1                      run r25 at cb5088a, released at 978ebe0
Build commit                     b28eab5 (run r28, ``make signoff`` from a
                                 clean clone, empty ``build/`` and ``HOME``:
                                 release 1.1 rebuilt, the change made on it,
                                 both configurations signed off and every
                                 project check of both passed in the run)
Development run                  r26 on r25's database (plan, routing method,
                                 checks), ``runs/r26_depth_eco.rst``
Failed clean run                 r27 at 292098e: one routed bad-input case
                                 of release 1.1 missed its extraction folder,
                                 which the ECO's make file had renamed
                                 (``runs/r27_make_signoff.rst``)
Release command                  ``signoff run
                                 signoff/nampula_dru_depth_eco.toml
                                 --release -j 8`` in the patched copy of
                                 81c0abd on r28's build (with r28's
                                 ``runs/signoff.csv``), its own output
                                 folder
Cores and run time               8 cores; r28 2 h 18 min (4,620 s of sign-off and own checks), release run
                                 8 min 3 s
CI                               ``.ci/run`` on a fresh clone of 81c0abd (this
                                 record before the release run's lines),
                                 empty ``HOME``, four cores: passed in 801 s
================================ ===========================================

Verdict lines
-------------

Run r28:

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
   SIGN-OFF RUN: every step passed (4620 s)

The release run:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 137 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nampula_dru_depth_eco: 31 passed; not applicable: lock, rebuilt, levels

The lock check in the copy
--------------------------

The ECO's sign-off runs with the patched copy as its root, because the
locked bench opens its cases there. The copy has no lock folder beside it,
so its lock check reports N/A with nothing compared. The copy's bench, cases and pending list are the project's own
locked files, copied unchanged, and the base configuration's lock check in
the project compares every locked file.

Figures
-------

Both releases' figures are from run r28 and equal release 1.1's of run r25,
apart from the changed ones below. The masks table is
``runs/release_1.2_masks.inc``, the patch's nets with their lengths and
layers ``runs/r28_patch_nets.txt``, and the endpoint comparison
``runs/r28_endpoints.txt``.

======================================== ================= =================
Figure                                   Release 1.2 (r28) Release 1.1 (r25)
======================================== ================= =================
setup, worst (func, slow)                +0.208 ns         +0.209 ns
hold, worst (fast)                       +0.041 ns         +0.038 ns
port skew (func, slow)                   0.280 ns          0.281 ns
clock slew                               113 ps            113 ps
static IR drop, VSS and VDD              0.069%, 0.063%    0.069%, 0.063%
power by sign-off (``workload``)         36.315 mW         36.304 mW
power with the banks by their cycles     46.81 mW          46.80 mW
throughput (cycles per 1,000 pixels)     2,999.4           2,999.4
recurrence, second cycle, lanes 0 to 3   1.613, 1.656,     1.613, 1.657,
                                         1.675, 1.640 ns   1.675, 1.640 ns
recurrence, first cycle, lanes 0 to 3    0.756, 0.693,     the same
                                         0.703, 0.775 ns
cells, routed                            29,653            29,653
wire length                              1,729.8 mm        1,722.8 mm
cells added, removed, resized, moved     0                 
nets rerouted                            46                
spares taken                             17 (9 NOR2, 6     
                                         MUX2, 2 NAND2)    
coverage, lines and branches             100%, 98.8%       100%, 98.8%
mutants                                  30 of 30, 18 of   the same
                                         20
======================================== ================= =================

Through the patch, on sign-off's extraction and the flow SDC, the worst
setup slack at the slow corner is 2.239 ns through the merged zero test and
1.930 ns to remainder bit 13 (2.98 and 2.80 ns in release 1.1), and the
worst hold slack at the fast corner 0.448 and 0.370 ns. The endpoint
comparison found no endpoint changed but those after the 46 rerouted nets
or after held nets whose extraction the new wires changed; among the
latter, setup fell by up to 0.152 ns and hold by up to 4.9 ps (README,
release 1.2 weaknesses). Metal1 to Metal5 and Via1 to Via4 changed; every
other layer, every cell and every cell placement are release 1.1's.

Hand-off views
--------------

``make handoff-eco`` wrote release 1.2's views into
``build/handoff_depth_eco/`` and ``scripts/check_handoff.py`` passed on
them. ``scripts/compare_views.py`` compared them with release 1.1's:

==================================== ============= ================== =====================
View                                 Bytes         SHA-256 (first 16) Against release 1.1
==================================== ============= ================== =====================
``nampula_dru.gds``                  42,433,796    4e763624fe4d4531   changed
``nampula_dru.lef``                  12,830        00f20bf42b1d6830   the same file
``nampula_dru.v``                    4,990,188     a87ed0436c0e6360   changed
``nampula_dru_slow_1p08V_125C.lib``  51,231        081a30466f4a1077   figures within 0.79%
``nampula_dru_typ_1p20V_25C.lib``    51,221        7642697c38018736   figures within 0.69%
``nampula_dru_fast_1p32V_m40C.lib``  51,232        88f432d6ba67f1d7   figures within 0.78%
``nampula_dru_slow_1p08V_125C.spef`` 33,267,917    9346ea1a460e9d79   changed
``nampula_dru_typ_1p20V_25C.spef``   33,267,914    4c90e3ae6980947e   changed
``nampula_dru_fast_1p32V_m40C.spef`` 33,267,917    b7f90fdb60c62f09   changed
``nampula_dru.func.sdc``             59,574        6fdd8de6ef8268d9   reference pin
``nampula_dru.scan.sdc``             59,594        3e016c7db3c9b2b6   reference pin
==================================== ============= ================== =====================

Runs r26, r27 and r28 gave these checksums for every view. A chip team
takes again the GDS, the netlist, the SPEFs and the SDCs, and keeps the LEF,
the pins and the Liberty views (integration notes, "Changes in release
1.2").

What was not run
----------------

* No crosstalk delay or noise analysis: the coupling of the new wires is
  only in sign-off's extraction.
* No chip-level timing run with the views of either release.
* The strict antenna deck ran on release 1.2's GDS only in r28; run r26
  ran it on both releases' GDS (no violation in either).
* Run r27 rebuilt every hand-off view of release 1.1 byte for byte as r25
  did; r28 rebuilt release 1.2's views byte for byte as r27 did.
