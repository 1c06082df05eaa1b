r18: make signoff with the row bank output and clock tree fixes
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
7553b4f (empty ``build/``, ``HOME`` and ``signoff/pending``), on eight
cores beside the end of r17, in 7,473 s. Besides r17's flow it held the row
bank outputs to 42 fF in the flow's SRAM views, and gave a far register its
own leaf buffer when no leaf within reach had room.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   ERROR ir           (feed points of the old floorplan, as in r17)
   PASS  drc          3 of 3 items passed, 2761 s
   SIGNOFF FAIL nampula_dru (not signed off): 27 passed; failed: ir
   SIGN-OFF RUN: 1 failed: sign-off

The scan flush, the four-state reset check, the floorplan and scan check,
the routed recurrence slack, the clock report and the hand-off views passed.
The IR drop check was then run alone on the same database with the feed
points written from the new floorplan (commit 8d81e16, ``--only ir``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 285 s
         drop/VSS 0.13725 % (at most 3), 1.65 mV at clkbuf_6_35_0_clk_core_regs (990, 645.99)
         drop/VDD 0.088333 % (at most 3), 1.06 mV at hold6673 (490.276, 286.964)

That is no sign-off run, so run r19 repeats ``make signoff`` from a clean
clone of 8d81e16.

===================================== ============================= =============================
Item                                  r17                           r18
===================================== ============================= =============================
setup, func, slow                     +0.114 ns                     +0.053 ns
hold, fast                            +0.041 ns                     +0.052 ns
worst A_DOUT capacitance, slow        53.0 fF                       51.6 fF
capacitance violations at the resizer 43                            64
registers left on trunk nets          3                             0 (5 new leaf buffers)
clock slew, typ                       146 ps                        68 ps
port skew, func, slow                 0.310 ns                      0.242 ns
ECO clock changes, both rounds        none                          none
placed cells                          32,183                        32,244
utilization                           65.17%                        65.24%
power, workload, typ                  64.54 mW                      64.86 mW
recurrence to A_ADDR, lanes 0 to 3    1.310, 1.254, 1.502, 1.421 ns 1.144, 1.398, 1.634, 1.100 ns
first cycle, lanes 0 to 3             0.664, 0.965, 0.829, 0.630 ns 1.070, 0.858, 0.924, 0.676 ns
===================================== ============================= =============================

The resizer's 21 further capacitance violations after placement are row bank
outputs over the flow's 42 fF.

The ECO's first round again passed through a failing state (sign-off's
extraction of round one: -0.764 ns on 743 endpoints) before its second
round closed it, as in r17.
