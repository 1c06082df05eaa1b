Nampula-DRU integration notes
=============================

Nampula-DRU is delivered as one hard macro with GDS, LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF and SDC. This page gives
what you need to place it in the chip. The ports and their behaviour are in
the interface description (``interface.rst``).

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

Hand-off views
--------------

The block is handed over as the files below. ``make handoff`` writes them
from the routed database of the variant in ``HANDOFF_VARIANT`` (``eco`` by
default) into ``build/handoff/``, takes the SPEF from the sign-off run in
``HANDOFF_PARASITICS``, and then checks with ``scripts/check_handoff.py``
that the views agree on pins, size, corners and clock-to-output order.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
   * - ``nampula_dru.gds``
     - Layout of the block, SRAMs included
     - All
   * - ``nampula_dru.lef``
     - Abstract with the signal pins on the die edge (Metal2 and Metal3), VDD
       and VSS on TopMetal1, and obstructions on Metal1 to TopMetal1
     - All
   * - ``nampula_dru_slow_1p08V_125C.lib``
     - Timing model
     - Slow, 1.08 V, 125 °C
   * - ``nampula_dru_typ_1p20V_25C.lib``
     - Timing model
     - Typical, 1.20 V, 25 °C
   * - ``nampula_dru_fast_1p32V_m40C.lib``
     - Timing model
     - Fast, 1.32 V, -40 °C
   * - ``nampula_dru.v``
     - Final netlist without supply ports, fill or decap cells, with the
       antenna diodes that the SPEF loads
     - All
   * - ``nampula_dru_<corner>.spef``
     - Parasitics of the sign-off extraction
     - One file for each of the three corners
   * - ``nampula_dru.func.sdc``, ``nampula_dru.scan.sdc``
     - Constraints of the function and scan modes
     - All

Each timing model is written in an OpenROAD session of its own, with only
its corner's libraries and SPEF loaded. The clock pin states the insertion
delay to the block's registers (``min_clock_tree_path`` and
``max_clock_tree_path``), and every other arc counts from the clock pin.
No input driving cell is applied, so the arcs hold only the block's own
delay and your chip's drivers add theirs.

The models are written from the flow constraints, in which ``scan_en`` and
``test_mode`` are free, so they hold the arcs of both modes. Select the mode
by case analysis on those pins in your chip's constraints. The fast model
uses the SRAM's fast view, which is characterised at -55 °C, with the
standard cells at -40 °C.

The two SDC files are for timing the block alone with its netlist and SPEF.
Their port budgets count from the clock pin of the register nearest the
mean clock arrival over the three corners (``-reference_pin``). At the chip
level the Liberty views take the place of these files.
