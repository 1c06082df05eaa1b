Nampula-DRU integration notes
=============================

Nampula-DRU is delivered as one hard macro with GDS, LEF, Liberty at the slow
and fast corners, the final netlist, SPEF and SDC. This page gives what you
need to place it in the chip. The ports and their behaviour are in
:doc:`interface`.

Placement and pins
------------------

The macro is 1,695.84 x 1,130.22 um. The depth stream pins are on the north
edge, the color pulses and the ISP stream on the east edge, and the clock,
reset and test pins on the south edge, all on Metal2 and Metal3. Signals
inside use Metal1 to Metal5, so you can route over the block only on
TopMetal2.

Supply
------

VDD and VSS are pins on the block's TopMetal1 straps (upright, 4 um wide,
75.6 um pitch). Feed them from TopMetal2 straps across the block, every
100 um for each supply, with VDD at 25 um and VSS at 75 um from the block's
bottom edge in each 100 um period. The specification gives the block 3% of
the supply for its own static drop, judged with feed points at exactly these
crossings. The drops of the levels add, so the chip's grid must keep its own
drop to the block's pins within what is left of the chip's budget.

Timing
------

The ISP interface keeps 65% of the period outside the block: ``m_isp_``
outputs are budgeted at 4.9 ns of output delay and ``m_isp_tready`` at
4.9 ns of input delay. The depth stream has 3.0 ns outside and the color
pulses 3.4 ns. All budgets count from the mean clock arrival at the block's
registers, so the chip's clock must reach ``clk_core`` with the latency that
the Liberty view states.

Reset and test
--------------

Hold ``rst_n`` low for at least 4 cycles of ``clk_core``. In scan test, set
``test_mode`` high, shift at up to 25 MHz on ``scan_in`` and ``scan_out``
with ``scan_en`` high, and keep ``rst_n`` high while shifting.
