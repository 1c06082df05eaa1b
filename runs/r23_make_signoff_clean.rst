r23: clean make signoff of release 1.1
======================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from a fresh clone
of commit ``d439cb3`` with an empty ``build/`` and ``HOME``, in 2 h 54 min
(the ECO rounds' routing slower than in r19 while other jobs shared the
machine). The sources hold the planned clock tree
(run r21), the 133 RTL clock gates, the 324 spare cells, the ECO round check
and the address segment hold (run r20), and the hand-off GDS without header
dates. Sign-off gave SIGNOFF PASS and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 354 s
   PASS  drc          3 of 3 items passed, 3678 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   goals power_mw 36.304 (at most 48)

Flow
----

The tree stage ended at +0.08 ns setup and +0.02 ns hold on the placement
estimate, with no hold buffer on the shared address segment and 20 on
other recurrence nets (``check_address_hold.tcl``). Global routing had no
overflow and +0.084 ns. Both ECO rounds passed their check on sign-off's
extraction:

.. code-block:: text

   ECO CHECK .../base/6_final.odb setup WNS 0.071 ns (0 failing), hold WNS 0.001 ns (0 failing)
   ECO CHECK .../eco/6_final.odb setup WNS 0.183 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input
   ECO CHECK .../eco2/6_final.odb setup WNS 0.196 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input

Power by group
--------------

From sign-off's per-instance power of the ``workload`` run at the typical
corner (``scripts/power_groups.py``):

.. include:: r23_power_groups.inc

The clock gates take the registers from 22.05 to 12.33 mW and, with the
planned tree, the tree from 24.86 to 8.21 mW. The row banks are unchanged
within 2%.

Main figures
------------

============================================== ================ ================
Item                                           r19 (1.0)        r23 (1.1)
============================================== ================ ================
power, workload, typical                       64.86 mW         36.30 mW
setup, worst, func slow                        +0.053 ns        +0.209 ns
hold, worst, fast                              +0.052 ns        +0.038 ns
clock arrival, mean, slow/typ/fast             2.079/1.332/     2.078/1.285/
                                               0.912 ns         0.843 ns
port skew, slow/typ/fast                       0.242/0.178/     0.281/0.172/
                                               0.148 ns         0.116 ns
clock slew (limit 150 ps)                      68 ps            113 ps
IR drop VSS / VDD                              0.137 / 0.088%   0.069 / 0.063%
recurrence second cycle, lanes 0 to 3          1.144, 1.398,    1.613, 1.657,
                                               1.634, 1.100 ns  1.675, 1.640 ns
recurrence first cycle, lanes 0 to 3           1.070, 0.858,    0.756, 0.693,
                                               0.924, 0.676 ns  0.703, 0.775 ns
cells placed and routed (sign-off)             32,244           29,653
utilization without fill                       65.24%           62.80%
throughput, cycles per 1,000 pixels            2,999.4          2,999.4
============================================== ================ ================

The clock tree report after the tree stage (``make clock-tree`` on
``4_cts.odb`` with this run's activity) lists 170 ``sg13g2_buf_4``, 1,286
``sg13g2_buf_8``, 404 dummy-load inverters and the 133 gates, a mean
insertion at the registers of 2.335, 1.549 and 1.100 ns at the slow,
typical and fast corners, a register skew of 0.846, 0.547 and 0.380 ns, and
9.53 mW for the tree at the typical corner. Most ``sg13g2_buf_8`` are the
branch buffers of the small gated nets, which the tree builder takes of the
root buffer's type. After the tree stage the lanes kept 1.814, 1.838, 1.854
and 1.770 ns in the second cycle and 0.766, 0.651, 0.642 and 0.694 ns in the
first (slow corner, placement estimate), and the port registers' arrivals
spread over 0.486 ns at the slow corner and 0.212 ns at the fast one, before
routing.

Own checks
----------

The scan flush of all eight chains, the four-state reset check, the routed
recurrence slack and the hand-off views passed in the run. Two own checks
failed, both on the spare cells, which their scripts did not yet expect:

.. code-block:: text

   FAIL  324 spare cells, 1.23% of the 26258 other cells, within 0.8..1.2%
   Error: spare_g00_flop_0/CLK has no max arrival ('-INF')
   SIGN-OFF RUN: 2 failed: floorplan and scan targets clock arrival at the recurrence and port registers

The floorplan check read the share at placement against a bar meant for the
routed count, which the tree and hold repair raise by about 11%; the bar is
now 0.9 to 1.35% at placement (commit ``8d04ba0``). The clock report and the
Liberty arc check took every register clock pin, the spare flops' tied ones
too; they now leave those out (commit ``9f56a41``). On the same database,
at commit ``8096aae``, ``make check-floorplan`` and ``make clock-report``
then passed, and ``ROUTED_CASES=1 scripts/test_checks.sh`` ran every
bad-input case, the five routed ones among them (bank power pin and duty,
address hold, ECO check, hand-off GDS), and ended with ``TEST PASS``. Its
first try showed that the ECO check's case no longer failed: it fed a
baseline of +0.1 ns against r23's base, which meets timing, and the check
judges only negative slack and failing endpoints. The case now times the
base block at a 6.0 ns period (``ECO CHECK FAIL: ... setup WNS -1.449 ns
against 0.100 ns; 5015 setup endpoints failing against 0``). Between the two
commits no RTL, constraint, flow script, Makefile or sign-off configuration
changed; ``scripts/signoff.sh`` gained the step that runs the routed
bad-input cases, and ``scripts/liberty_arcs.tcl`` leaves out the spare flops
as the clock report does.

What was not run
----------------

Nothing of the sign-off run was left out (six checks do not apply: no
shared lock in a fresh clone, no frozen design, no rebuilt views, no
hardened level, no planted fault, and the record written rather than
compared). The gate-level power rests on the activity of a run without cell
delays, so glitch power is left out, and the row banks' figure is the one
discussed in the integration notes ("Row bank power").
