Run r26: depth ECO on release 1.1's routed block
=================================================

Run r26 made the release 1.2 change (a depth of 0xFFFF converts to disparity
0) as a metal-only ECO on the routed block of run r25 (variant ``eco2``,
commit ``cb5088a``), whose hand-off GDS has release 1.1's checksum
``08961fb1e8cc9ffc``. It set the plan, the routing method and the checks that
the clean run r27 then repeated from an empty ``build/``.

Zero test in the release 1.1 netlist
------------------------------------

The divider's zero test is the NAND2 ``_11528_`` (net ``_06438_``, low for a
zero divisor), a buffer, an inverter and two buffers of the high copy. A
simulation of the netlist's stage-0 logic over 4,096 random words, with
those five nets forced to "zero", showed what each of the 44 stage-0
registers loads:

=============================== ========= ====================================
Registers                       Reached   Load with the zero test forced
=============================== ========= ====================================
divisor bit 0                   yes       1
divisor bits 15:1               no        the 1.1 input (``den_q``, or 0 when saturated)
remainder bits 12:0             yes       0
remainder bit 13                no        the 1.1 input, sum bit 25
dividend bits 11:9 and 7:1      yes       0
dividend bit 8                  no        the 1.1 input, sum bit 8
side bits                       no        ``side_q``
=============================== ========= ====================================

Dividend bit 0 has no register: synthesis removed it, since it only reaches
the last stage's compare as an LSB that the compare ignores. Synthesis left
the zero test off the unreached bits because they are already 0 for a zero
divisor. With a divisor of 0xFFFF two of them load nonzero values. Dividend
bit 8 cannot reach the quotient over a divisor of all ones with a cleared
remainder. Remainder bit 13 can: it is set when 2K + 65,535 reaches 2^25,
that is for K of 16,744,449 or more, and a remainder of 2^13 doubles into a
quotient bit within four stages. The patch therefore clears remainder bit 13
with a second MUX2, and the RTL change (``eco/depth_invalid.patch``) keeps
dividend bit 8's sum and loads the divisor as it is.

Plan
----

``make depth-eco-plan`` timed release 1.1 on sign-off's extraction and the
unrouted patch on the placement estimate (``build/reports/depth_eco``):

=========================================== ============== ===================
Path at the slow corner (setup)             Release 1.1    Patch, estimated
=========================================== ============== ===================
``den_q`` to stage 0, worst                 2.42 ns        2.32 ns
through the zero test to stage 0            2.98 ns        2.32 ns
to remainder bit 13                         2.80 ns        2.12 ns
``conv_den`` to ``den_q``                   6.37 ns        6.37 ns
=========================================== ============== ===================

The combinational test fits the period with over 2 ns to spare, so no spare
flop is used, and the clock tree, scan chains and reset stay as they are.
The test reads the free ``Q_N`` pins of ``den_q``, so no loaded ``Q`` net
gains a load. The cells and their estimated delays on the worst path:

=================== ================ =================================== ============
Group (place)       Cells            Job                                 Delay
=================== ================ =================================== ============
g12 (291, 1040 um)  3 NOR2, 2 MUX2   AND of ``den_q[15:10]``             off the worst
                                                                         path
g02 (523, 722 um)   3 NOR2, 2 MUX2   AND of ``den_q[9:4]``               1.18 ns
g13 (847, 1043 um)  2 NOR2, 2 NAND2, AND of ``den_q[3:0]`` and the        0.46 ns
                    1 NOR2           halves, all-ones flag
g13                 1 MUX2           zero test OR all ones               0.46 ns
g13                 1 MUX2           remainder bit 13 AND not all ones   0.49 ns
=================== ================ =================================== ============

A MUX2 with A0 tied low is an AND, and one with A1 tied low passes A0 while
its select is low. The delays include the wires: ``den_q`` bits 4 to 9 run
about 480 um to g02 (0.65 ns from the flop), and the halves from g12 and
g02 run 560 and 640 um to g13 (0.63 to 0.67 ns). Equivalence of the unrouted
patch against the patched RTL's synthesis passed before any routing
(sign-off's equiv, 6 of 6 items, 12 s).

Routing
-------

The first attempt held the other nets in the database itself, with each
net's wire detached and its shapes set as special wiring. Detailed routing
finished with 4 violations after 17 min 47 s and then stopped with "out of
memory". The closing notes of the sign-off tool's help report the same crash
and the remedy: the scratch session now reads the patched DEF, holds 29,368
nets as 418,516 special shapes, routes the patch and writes its wires, and a
second session builds those wires into the patched database.

================ ========== ================================================
Round            Violations Held nets named
================ ========== ================================================
1                5          ``u_depth_converter.den_q[13]`` (beside its own
                            ``Q_N`` access), ``_06588_`` (at a load pin of
                            the zero test), ``spare_g02_low_3`` (over the
                            output of ``spare_g02_mux2_1``)
2, those freed   0          none
================ ========== ================================================

``_06588_`` came back on its own wires, so 46 nets changed wiring: the 44
of the patch and two freed nets. The patch has 7.78 mm of wire (Metal2
1.22, Metal3 3.56, Metal4 1.74, Metal5 1.26 mm) and no new antenna
violation.

Sign-off's first run on the spliced database failed routing (two shorts on
Metal3 and three spacing errors on Metal2) and LVS (the same two shorts).
The held shapes had left out the rectangles that a wire adds at its points
(the wire path iterator skips them), so the router could cross them. With
those rectangles held too, routing passed 6 of 6 items and LVS 10 of 10.

Results
-------

The second sign-off run passed every check but goals: ``nets_rerouted`` was
46 against the 47 routed nets that the configuration then required. The
goal now names the nets whose wiring changed, and the splice lists them.

==================================== ==================== ===================
Figure                               Release 1.1 (r25)    Release 1.2 (r26)
==================================== ==================== ===================
setup, worst                         +0.209 ns            +0.208 ns
hold, worst                          +0.038 ns            +0.041 ns
power by sign-off                    36.304 mW            36.315 mW
cells added, removed, resized, moved                      0, 0, 0, 0
nets rerouted                                             46
through the patch, slow setup                             2.239 ns (zero test),
                                                          1.930 ns (remainder)
through the patch, fast hold                              0.448 ns, 0.370 ns
lane 0 recurrence, second cycle      1.613 ns             1.613 ns
==================================== ==================== ===================

``make depth-eco-compare`` compared setup and hold at all 28,655 endpoints
with release 1.1 on sign-off's extraction. Only the 54 endpoints after the
rerouted nets, and 10,522 after held nets whose extraction the new wires
changed, moved. 1,573 held nets changed capacitance, 162 of them clock nets,
the largest by 16 fF (``_05702_``, beside ``den_q`` bits 4 to 9). On those
coupled endpoints setup fell by up to 0.152 ns (to 3.90 ns) and hold by up
to 4.9 ps (to 0.182 ns). No other endpoint changed. ``make gds-compare``
found Metal1 to Metal5 and Via1 to Via4 changed, every other layer, every
cell and every placement the same, and the strict antenna deck found no
violation in either GDS.

What was not run
----------------

* The coupling of the new wires was read from sign-off's extraction only; no
  crosstalk delay or noise analysis was run.
* r26 started from r25's database, not from a rebuild; r27 rebuilt it.
