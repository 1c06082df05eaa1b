r15: third ECO round with test_mode held at 0
=============================================

Run r14 found that the ECO repaired in the flow SDC, where ``test_mode`` is
free, so the reset bypass from that port took the second round's effort.
``flow/scripts/eco.tcl`` now holds ``test_mode`` at 0 after reading the SDC,
as the func mode does. The bypass stays timed in the scan mode at 25 MHz.

To test the change, one more round ran on r14's final database (variant
``eco2`` of the clean rebuild, copied in as ``c2eco2``) with
``make eco-round ECO_FROM=c2eco2 ECO_TO=c2eco3 NUM_CORES=4``. Its starting
figures now equal sign-off's on the same database (-0.129 ns, TNS -1.044 ns,
11 endpoints), where r14's second round had read -2.214 ns:

.. code-block:: text

   ECO before slow setup WNS -0.129 ns hold WNS 0.106 ns
   ECO before setup TNS -1.044 ns, 11 setup and 0 hold endpoints failing
   [INFO RSZ-0038] Inserted 3 buffers in 81 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   ECO after slow setup WNS 0.160 ns hold WNS 0.106 ns

Sign-off's timing checks on the result (``--only
parasitics,slack,clocks,electrical``):

================================== ================= =================
Item                               r14               r15
================================== ================= =================
setup, every mode and corner       -0.129 ns (11)    +0.085 ns (slow)
hold, every mode and corner        met               +0.048 ns (fast)
clock slew and fanout              met               met
capacitance, slow                  7 pins, 399 fF    7 pins, 399 fF
slew, slow                         5 pins, 2.557 ns  5 pins, 2.557 ns
================================== ================= =================

Setup closes with four resized cells once the repair sees the func paths.
The write bus is unchanged: ``repair_design`` reported the nets as repaired
but left the seven ``u_row_writer.wr_data`` and ``wr_addr`` registers'
own nets as they were (398.9 fF before and after). Why it skips them was
not found in this run.

On this database the project's own checks ran as well: the scan flush of
all eight chains of its netlist passes, ``make handoff`` builds the views
and their check passes, and the recurrence's second cycle keeps 0.981,
0.884, 0.758 and 1.249 ns in lanes 0 to 3 at the slow corner (routed
utilization 65.12% without fill).

What was not run: the full sign-off run (DRC, LVS, gate-level simulation and
the rest) on this database, and ``make signoff`` from a clean checkout with
the change, whose two ECO rounds would start from ``base`` with
``test_mode`` held in both. The figures of record stay those of r14.
