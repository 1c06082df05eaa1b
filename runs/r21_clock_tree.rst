r21: planned clock tree on the 1.0 placement
=============================================

The tree stage was run again on r19's ``3_place.odb`` with the buffer list
of commit ``48b68fd`` (leaves ``sg13g2_buf_4`` for clusters of up to 8 sinks
within 100 um, trunks and roots ``sg13g2_buf_8``), and the block was then
routed and repaired as in r19 (``make grt route final eco eco2``, six
threads). Sign-off ran its parasitics, slack, clocks, electrical and power
checks on the result (``--only``, six threads). The RTL is r19's, so this run
shows the tree alone.

Cause
-----

The stock tree took ``sg13g2_buf_16`` for the root, the sinks and its
characterization, because no list was given:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

1,268 of them drew 26.8 mW of r19's 64.86 mW. An ``sg13g2_buf_16`` takes
0.074 pJ a rising edge and loads its driver with 17 fF. The leaves drive 6.6
sinks on average, for which an ``sg13g2_buf_4`` (0.019 pJ, 3.7 fF) meets the
slew target with margin (specification, Clocking). With the list, the tree
stage reports:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_8.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_8.

The wider clusters (100 um, from 50) bring the leaves from 780 to 649, with
7.6 sinks each and a mean half-perimeter of 91 um.

Results
-------

After the tree stage the figures come from ``make clock-tree`` (placement
estimate with the fitted wire values, r19's gate activity for the power);
after routing from sign-off and from ``recurrence-routed`` on sign-off's
extraction.

=============================================== ==================== ====================
Item                                            r19                  r21
=============================================== ==================== ====================
tree cells after the tree stage                 1,268 buf_16, 69     703 buf_4, 391 buf_8
                                                buf_8, 339 inverters 129 inverters
tree power, estimate after the tree stage       27.55 mW             11.85 mW
insertion at registers, mean, slow/typ/fast     2.312/1.582/1.167 ns 2.423/1.597/1.127 ns
register skew after the tree, slow/typ/fast     0.950/0.709/0.588 ns 0.880/0.549/0.378 ns
port register spread after the tree, slow/fast  0.619/0.440 ns       0.613/0.238 ns
recurrence after the tree, second cycle         1.361, 1.268, 1.755, 1.212, 1.171, 1.344,
(lanes 0 to 3)                                  1.086 ns             1.167 ns
recurrence after the tree, first cycle          1.109, 0.889, 0.882, 0.954, 1.033, 0.903,
                                                0.807 ns             0.809 ns
sign-off power, workload, typical               64.86 mW             48.73 mW
of which clock / sequential / macros            27.76 / 22.05 /      11.88 / 21.84 /
                                                11.37 mW             11.37 mW
sign-off clock arrival, slow/typ/fast           2.079/1.332/0.912 ns 2.216/1.368/0.893 ns
sign-off port skew, slow/typ/fast               0.242/0.178/0.148 ns 0.425/0.263/0.176 ns
sign-off clock slew (limit 150 ps)              68 ps                102 ps
sign-off setup / hold                           +0.053 / +0.052 ns   +0.187 / +0.049 ns
routed recurrence, second cycle                 1.144, 1.398, 1.634, 0.843, 0.933, 1.347,
                                                1.100 ns             0.996 ns
routed recurrence, first cycle                  1.070, 0.858, 0.924, 0.968, 1.027, 0.907,
                                                0.676 ns             0.762 ns
=============================================== ==================== ====================

Power by group from sign-off's per-instance report (``scripts/power_groups.py``):

.. include:: r21_power_groups.inc

Sign-off's lines:

.. code-block:: text

   PASS  power        3 of 3 items passed, 127 s
   PASS  clocks       10 of 10 items passed, 139 s
   figures: power_mw=48.732 period_ns=7.52 setup_slack_ns=0.18747 hold_slack_ns=0.04949
   port_skew/func/slow_1p08V_125C/clk_core: 0.42475 ns (at most 0.5),
     u_config.port_data[13]$_DFF_PN0_/CLK at 2.641, mean 2.216

What it shows and what is open
------------------------------

The planned tree alone takes the block from 64.86 to 48.73 mW, 0.73 mW short
of the release's 48.0 mW, so the finer clock gating is still needed. The
sequential power does not move, since the flops' clock pins see the same
edges.

The smaller leaves cost sharpness and balance at the ports: the clock slew
rose from 68 to 102 ps and the port skew at the slow corner from 0.242 to
0.425 ns, both within their limits (150 ps and 0.5 ns). The latest port
register is ``u_config.port_data[13]``, on a leaf of the ungated register
tree.

The ECO rounds here ran the scripts of ``48b68fd``, before the change of run
r20, and round one again left sign-off's slack worse than its input
(-0.477 ns going into round two, which ended at +0.234 ns on the flow's
timing). Only the five sign-off checks above were run: no DRC, LVS, IR,
function or scan check was run on this database.
