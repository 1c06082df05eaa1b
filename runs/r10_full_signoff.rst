r10: first full sign-off run on the routed block
================================================

The whole sign-off run (``signoff run signoff/nampula_dru.toml -j 6``) ran on
the routed database of r08 (commit ``10b2150``, fill without decaps, GDS from
``make final``). The RTL had changed once since, in ``6fddaf3`` (the row
writer's end-of-row state choice written as an if chain), and the ``rtl``
check proved the netlist equal to that RTL. The run took 63 minutes, most of
it in the DRC deck (3,654 s).

.. code-block:: text

   PASS  bench        15 of 15       PASS  grid         7 of 7
   PASS  coverage     3 of 3         PASS  routing      6 of 6
   PASS  mutants      2 of 2         PASS  antenna      1 of 1
   PASS  gatesim      24 of 24       PASS  power        3 of 3
   PASS  size         2 of 2         PASS  ir           2 of 2
   PASS  equiv        6 of 6         PASS  drc          3 of 3
   PASS  rtl          6 of 6         PASS  lvs          10 of 10
   PASS  structure    6 of 6         PASS  goals        3 of 3
   PASS  crossings    6 of 6         OPEN  slack        32 of 39
   PASS  placement    3 of 3         OPEN  clocks       8 of 10
   PASS  macros       7 of 7         OPEN  electrical   5 of 19
   ERROR record       runs/signoff.csv has no row for nampula_dru
   SIGNOFF FAIL nampula_dru (not signed off)

Everything outside timing passes. The static drop is 0.10% on VDD (1.21 mV)
and 0.10% on VSS, with the feed points of ``signoff/nampula_dru.power.toml``
at the TopMetal2 strap crossings of ``doc/integration.rst``, and the
``workload`` run gives 65.05 mW at the typical corner (28.0 mW of it in the
clock network). The DRC deck found nothing, and LVS matched every pin with
the row banks as black boxes. Density was not checked by the deck.

The timing misses are the ones of r09, now seen in both modes and at all
three corners: setup -0.322 ns in func at the slow corner (lane seed start
registers), hold -0.045 ns at the fast corner and -0.034 ns even at the slow
one on lane 3's ``A_ADDR[7]`` from ``min_hold``, the write bus over the
capacitance and slew limits (39 pins over 300 fF at the slow corner), the
configuration clock's root buffer with 16 loads, and three row writer clock
pins at 186.6 ps of slew at the typical corner. The last comes from a
register that the tree builder hung on a trunk net 337 um from its buffer.

The ``record`` check needs a committed ``runs/signoff.csv`` row, which only a
run with ``--record`` writes.

Next
----

Repair on sign-off's own extraction as an ECO on the routed database
(``flow/scripts/eco.tcl``, run r11) rather than through the flow's
estimates, which read 0.38 ns better than extraction on the worst path.
