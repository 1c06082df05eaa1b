r08: clock tree, global and detailed route
==========================================

This run took the placed database of r06 through the clock tree and global
routing into detailed routing with the settings of ``10b2150``: trunk buffers
every 200 um (r07), and hold repair with the 64 nets into the row banks'
``A_ADDR`` pins set dont_touch, after the clock tree and again at global
routing (``flow/scripts/address_nets.tcl``).

Clock tree
----------

The tree is the one of r07. Hold repair now closes at both corners, and the
scan inputs that r07 left short are fixed:

.. code-block:: text

   [INFO FLW-0910] Holding 64 row bank address nets during hold repair.
   [INFO RSZ-0032] Inserted 824 hold buffers.
   worst slack max -0.23
   worst slack min 0.05

The flow's -0.23 ns is the ``test_mode`` path into the row writer's gate
enable (r07), which neither sign-off mode times. The clock gates sit 0.66 to
1.25 ns ahead of their registers, against 0.69 to 1.41 ns in r06. In func at
the slow corner the enable paths meet. The worst path is a lane address,
``g_lane[0].u_lane/eval_pos[0]`` to ``u_bank1.u_macro/A_ADDR[6]`` at 27
levels (-0.155 ns).

Each row bank is clocked 0.0 to 0.17 ns after the mean of its 48 read-data
registers at the slow corner (bank 2,1 is 0.01 ns before it).

Global route
------------

The layer adjustments of ``flow/scripts/global_route_layers.tcl`` (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15) left no overflow:

.. code-block:: text

   Metal2          114458         58916           51.47%             0 /  0 /  0
   Metal3          207831         96642           46.50%             0 /  0 /  0
   Metal4          279080         43561           15.61%             0 /  0 /  0
   Metal5          352760         44494           12.61%             0 /  0 /  0
   Total           954129        243613           25.53%             0 /  0 /  0

With the global route's parasitics, setup at first read -0.965 ns on 411
endpoints, and repair brought it to -0.070 ns (TNS -0.082 ns). Hold read
-0.362 ns on 365 endpoints, mostly scan inputs. Repair took 569 s, ending at
+0.016 ns with both corners loaded. Antenna repair placed 95 diodes and left
no violation.

Detailed route
--------------

Detailed routing on Metal1 to Metal5 with six threads took 1,250 s to a
clean result, then rerouted after each round of antenna repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8675.
   [INFO DRT-0199]   Number of violations = 1554.
   [INFO DRT-0199]   Number of violations = 1241.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The route stage took 40 minutes, with fill cells and no DRC violation left.
Each antenna round cost about six minutes, most of it in pin access. On the
routed database the estimated figures equal those of global routing, and no
hold buffer sits on the recurrence. The final stage with GDS (``make
final``) was not run, and no extracted timing was read.

Figures
-------

=============================== ============ ============
Figure                          clock tree   global route
=============================== ============ ============
func slow setup WNS             -0.155 ns    -0.118 ns
func slow setup TNS             -0.406 ns    -0.173 ns
func slow hold WNS              0.117 ns     0.119 ns
func fast setup WNS             1.360 ns     1.495 ns
func fast hold WNS              0.050 ns     0.048 ns
scan slow setup WNS             2.787 ns     2.785 ns
scan fast hold WNS              0.050 ns     0.048 ns
recurrence lane 0               0.857 ns     1.424 ns
recurrence lane 1               1.457 ns     0.966 ns
recurrence lane 2               1.299 ns     0.940 ns
recurrence lane 3               1.919 ns     1.675 ns
hold buffers on the recurrence  0            0
standard cells                  31,392       31,944
utilization                     64.50%       64.95%
=============================== ============ ============

The timing rows come from ``scripts/report_timing.tcl``, one corner a
session on the mode's SDC, and the recurrence rows from
``scripts/recurrence_slack.tcl``. Both estimate parasitics from the
placement, also on the routed database. The hold-buffer row comes from
``flow/scripts/check_address_hold.tcl``.

Open
----

At global routing, func at the slow corner misses by 0.118 ns on
``s_depth_tvalid`` to ``u_config.s_depth_tready`` (13 levels behind the
3.0 ns port budget) and by 0.054 ns on the lane address from
``g_lane[2].u_lane/eval_pos[0]`` to ``A_ADDR[2]`` (34 levels). The gated
trees of the depth converter and the row writer still put their gates
1.15 and 1.25 ns ahead of their registers. The row banks' clock pins were
measured against their read-data registers but not balanced by hand. No
``sg13g2_antennanp`` cells were placed at the row banks' inputs, so the
antennas on nets into the macros are not judged. The next run should start the final
stage from this ``5_route.odb``.
