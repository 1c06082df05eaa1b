Nampula-DRU integration notes
=============================

Nampula-DRU is delivered as one hard macro on IHP SG13G2, with GDS, an
abstract LEF, Liberty at the slow, typical and fast corners, the final
netlist, SPEF and the constraints of its two modes. This page gives what you
need to place it in the chip, feed it, time it and test it. The ports and
their protocol are given in the interface description (Nampula-DRU
interface, section "Ports").

The figures below come from run r25, the routed block of release 1.1 after
its two ECO rounds (variant ``eco2``), which is the database that sign-off
judges. Runs r23 and r24 built the same block from the same flow inputs and
gave the same figures. Each table names the run that gave it.

.. include:: tables/status.inc

Speed grade 150 MHz
-------------------

Release 1.3 is a second speed grade of release 1.2: the same function, with
``clk_core`` at 150 MHz (6.667 ns) in function and at up to 25 MHz in scan
test, in release 1.1's outline with release 1.1's pins. You can place either
grade into the same slot. The grade is a new layout, so every view is its
own. The figures below come from run r33 (``make signoff``, the grade's sign-off on the
grade's routed block, variant ``grade150_eco2``) unless a line names
another run.

These views differ from release 1.2's, and you must take all of them for
the grade:

* the GDS, netlist and SPEFs of a new placement, tree and routing,
* the Liberty views, whose clock pin states a longer insertion delay
  (``min_clock_tree_path`` 1.61 ns and ``max_clock_tree_path`` 2.23 ns for a
  rising edge at the slow corner, against 1.49 and 2.16 ns in release 1.2),
* the SDCs, with the 6.667 ns period and a reset bound of 6.667 ns.

The LEF is release 1.1's byte for byte: the same size, the same pin shapes
on the same layers, the same supply straps and the same obstruction. The
grade's pins are placed from a file written from release 1.1's database,
and the hand-off abstract is checked against release 1.1's.

The port budgets stay the same in ns, so they take a larger share of the
shorter period: 3.0 ns is 45% of it (40% at 133 MHz), 3.4 ns is 51%, and the
ISP interface's 4.9 ns is 73.5% (65%). The chip's logic on these ports must
meet the same ns figures at 150 MHz, which leaves it less room than at 133
MHz only through its own period.

Inside the block, the tree has two kinds of branch that release 1.2 lacks.
Each lane's two row banks hang on a branch of their own
(``clk_bank_lane0`` to ``clk_bank_lane3``), clocked 0.23 to 0.41 ns before
the lane's read-data registers, so that the memory access fits its cycle.
The registers behind ``m_isp_tready`` (the ``m_isp_`` output registers and
``spare_valid``) take their clock through two extra buffers, so that the
ready input's 4.9 ns budget fits. Both are built by the flow and need
nothing from the chip, but they are the reason the clock arrival spreads
over more than in release 1.2 (port skew 0.362 ns against 0.280 ns, within
sign-off's clock check).

The grade draws 40.01 mW at the typical corner for the workload by
sign-off's figure, and 51.85 mW with the row banks counted by their cycles
(see "Row bank power"), against its target of 54.0 mW. Release 1.2's 46.81
mW at 133 MHz is 52.79 mW at 150 MHz, so the grade spends slightly less
energy a cycle. Budget 51.85 mW. The static IR drop is 0.100%.

The grade keeps release 1.2's spares (324 cells in 18 groups, none taken)
and its eight scan chains, and its scan shift rate is the same.

Changes in release 1.2
----------------------

Release 1.2 gives a depth of 0xFFFF disparity 0, as a depth of 0 (the
interface description, "Depth stream"). It is a metal-only change of release
1.1's layout: 17 spare cells were connected on Metal1 to Metal5 and Via1 to
Via4, and no cell was added, removed, moved or resized. The base layers, the
top metals, the pins, the outline, the clock tree and the scan chains are
those of release 1.1. Sign-off's frozen check holds all of these, and a
layer-by-layer comparison of the two GDS files found only the routing metals
and their vias changed (release 1.2 record, run r28).

You must take again from this release:

* the GDS, since the Metal1 to Metal5 and Via1 to Via4 masks changed,
* the netlist, which connects the 17 spares,
* the SPEFs, since 46 nets were rerouted and the new wires couple into
  their neighbours,
* the SDCs, whose input and output delays name a port register as
  reference pin: the register nearest the mean arrival changed from
  ``u_config.port_data[3]`` to ``u_row_control.frame_q``, and the delays
  themselves did not.

These stay as in release 1.1:

* the LEF, which is byte for byte the same,
* the pins and the outline,
* the Liberty views, whose figures agree with release 1.1's within 1%
  (0.79% at most, 6.2 ps at the slow corner), so a chip-level run with the
  1.1 views stays valid within that margin. The files differ, so take them
  again if your flow checks them by checksum.

The spares that release 1.2 took are marked in the spare table ("Spare
cells") and listed in the ECO's ``spares_taken.txt``, and ``make
nearest-spare`` skips them.

Changes in release 1.1
----------------------

Release 1.1 keeps the outline, the pins, the modes, the port budgets and
the function of release 1.0, and lowers the ``workload`` power from 64.86
to 36.30 mW by sign-off's figure, or to 46.80 mW with the row banks' reads
and writes counted cycle by cycle (see "Row bank power"; budget the larger
figure). The clock tree was rebuilt with smaller buffers and 133 clock
gates, so you must take again from this release:

* the clock insertion delay at each corner, which the chip's tree balances
  against (mean arrival 2.078, 1.285 and 0.843 ns at the slow, typical and
  fast corners, against 2.079, 1.332 and 0.912 ns in release 1.0, see
  "Clock"),
* the Liberty views, whose clock and port arcs changed with the tree,
* the power figure for the chip's budget, 46.80 mW with the row banks
  counted by their cycles, and the drop figures (see "Power", "Row bank
  power" and "Supply"),
* the GDS, LEF, netlist and SPEF, which now hold the spare cells.

The hand-off GDS is written without header dates and the SPEFs with an
empty header date, so a rebuild of the same commit gives the same checksum
for every view (runs r24 and r25, release record).

Placement and pins
------------------

The signal pins sit on three edges: the depth stream on the north edge, the
color pulses and the ISP stream on the east edge, and the clock, reset and
test pins on the south edge. The west edge has none.

.. include:: tables/pins.inc

Inside the block, signals use Metal1 to Metal5 and the supply straps
TopMetal1. The abstract blocks Metal1 to TopMetal1 over the outline, apart
from a 2.735 um strip along the west edge in which the block has no shapes.
You can route over the block on TopMetal2 only.

Supply
------

VDD and VSS are pins on the block's own TopMetal1 straps, which run upright
over the core. Feed them from TopMetal2 straps that run east to
west across the block, every 100 um for each supply, with VDD at 25 um and
VSS at 75 um above the block's bottom edge in each 100 um period, and with
a via stack at every crossing of a strap and a pin of its net.

The specification gives the block 3% of the supply on each rail for its own
static drop, judged with feed points at exactly these crossings. The drops
of the levels add, so your grid must keep its own drop to the block's pins
within what is left of the chip's budget.

.. include:: tables/supply.inc

The drop is an estimate. It is static, with ideal supplies at the feed
points, it is driven by the ``workload`` power at the typical corner below,
and the SRAM macros enter only through their abstract views, so their own
internal grids are not part of it.

Power
-----

.. include:: tables/power.inc

The power is an estimate as well. It is computed at the typical corner
only, the activity comes from a simulation without cell delays, so glitch
power is left out, and the macros' share comes from their Liberty view.
The table's row bank figure is sign-off's, which counts about half of the
banks' reads and writes (next section): with the banks counted by their
cycles, the block takes 46.80 mW.

Row bank power
~~~~~~~~~~~~~~

Each lane keeps its rows in two banks, each one RM_IHPSG13_1P_256x48_c2_bm_bist
macro. A bank's memory enable ``A_MEN`` is asserted only in a cycle that
reads the bank (``A_REN``) or writes it (``A_WEN``), and a bank is never read
and written in the same cycle.

The macro's typical Liberty view (typ_1p20V_25C) charges almost all of its
energy to the rising edge of ``A_CLK``, with one internal power group for
each state of the three enables. Its energies are in units of 1 pF times
1 V squared per toggle, which is 1 pJ.

.. list-table::
   :header-rows: 1

   * - ``A_CLK`` group (when)
     - Cycle
     - Rising edge (pJ)
   * - ``A_MEN & !A_WEN & A_REN``
     - read
     - 37.82
   * - ``A_MEN & A_WEN & !A_REN``
     - write
     - 48.44
   * - ``A_MEN & A_WEN & A_REN``
     - (not used)
     - 55.14
   * - ``A_MEN & !A_WEN & !A_REN``
     - (not used)
     - 0
   * - ``!A_MEN & !A_WEN & !A_REN``
     - idle
     - 0
   * - ``!A_MEN`` with ``A_REN`` or ``A_WEN`` or both
     - (not used)
     - 0.31 to 1.54

The falling edge of ``A_CLK`` is charged nothing in every state. The other
inputs are charged for their own toggles, at most 0.018 pJ an edge on the
address pins, ``A_WEN`` and ``A_REN``, 0.07 to 0.18 pJ on each data input, and
0.13 pJ on a rising ``A_MEN``. The macro leaks 148.5 nW.

A clock edge with every enable low costs nothing, and the banks are already
enabled only in cycles that read or write them. Gating a bank's clock or
enables therefore recovers no power, so the bank power is carried as fixed in
release 1.1.

``make bank-power RELEASE_RUN=r25`` estimates each bank's power from its
reads and writes in sign-off's activity of run r25. The reads per second are
``A_REN``'s duty times the clock rate, and the writes ``A_WEN``'s duty times
the clock rate. This holds because ``A_MEN``'s duty equals the sum of the
other two in every bank, and the script stops if it does not. Each pin's
toggles are split evenly into rising and falling edges, and each of its power
groups is weighted by the share of cycles in which its condition holds.

.. include:: tables/bank_power.inc

The estimate is 93% above sign-off's figure for each bank, 21.59 against
11.17 mW for the eight. The independent column gives the cause. Weighting
the same energies by the product of the three enables' duties, as if the
enables were independent signals, gives 1.387 mW a bank, which is
sign-off's internal power of each bank (1.386 mW) to 0.02%. The enables are
not independent: ``A_MEN`` is high exactly when ``A_REN`` or ``A_WEN`` is.
A read cycle therefore comes with ``A_REN``'s duty (0.481 in every bank),
while the product ``A_MEN & !A_WEN & A_REN`` gives 0.521 x 0.960 x 0.481 =
0.240, and the write cycles likewise. Sign-off's figure so counts about half
of the banks' reads and writes at their full energy. The per-cycle estimate
follows from the Liberty's energies and the cycles counted in the
simulation, so it is the figure to budget. With it in place of sign-off's
own power of the banks, the block takes 46.80 mW on the ``workload`` run at
the typical corner, against sign-off's 36.30 mW, and stays within the
release 1.1 target of 48.0 mW by 1.2 mW (the block line under the table).
Neither figure was compared with a simulation of the macro. The same
weighting applies wherever a standard cell's power depends on the state of
correlated inputs; that was not estimated.

The enables of the eight banks have the same duties in runs r19 and r25. Sign-off's
figures for the banks therefore differ only by the switching on their output
nets, and agree with each other to 0.5%.

Clock
-----

``clk_core`` is the only clock, at 133 MHz (7.52 ns) in function and at up
to 25 MHz (40 ns) in scan test. It enters on the south edge and one tree
inside the block feeds every register, every clock gate and the eight SRAM
clock pins. The block is timed with 225 ps of setup and 50 ps of hold
uncertainty and 5% of on-chip variation on each side.

.. include:: tables/clock.inc

The port budgets below count from the mean arrival, so the chip registers
that talk to the block should see the clock at about the time of
``clk_core``'s arrival plus that mean. The Liberty views give the least and
most as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk_core``, which your clock tree tool can balance against.

Port budgets
------------

The specification splits each period between the block and the chip. The
table gives the chip's share in the func mode, in ns of the 7.52 ns period,
counted from the mean clock arrival at the block's registers. Every minimum
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Outside (ns)
   * - ``s_depth_tdata``, ``s_depth_tuser``, ``s_depth_tlast``, ``s_depth_tvalid``
     - in
     - 3.0
   * - ``s_depth_tready``
     - out
     - 3.0
   * - ``color_frame``, ``color_line``
     - in
     - 3.4
   * - ``m_isp_tdata``, ``m_isp_tuser``, ``m_isp_tlast``, ``m_isp_tvalid``
     - out
     - 4.9
   * - ``m_isp_tready``
     - in
     - 4.9
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 3.0
   * - ``scan_out``
     - out
     - 3.0

The ISP interface keeps 65% of the period outside the block, since its
merge register sits across the die. The budgets assume an sg13g2_buf_4
driving every input and 20 fF on every output. ``rst_n`` has no budget. It
is asserted asynchronously, and the path from it to the synchronizer and
through the test bypass to the reset tree is held within one period inside
the block. In the scan mode every port but the clock and the reset has
20 ns each way of the 40 ns period.

Timing views
------------

Each Liberty view is written in an OpenROAD session of its own, with only its
corner's libraries and the sign-off SPEF loaded, and without derate, input
driving cell or output load. The clock pin states the insertion delay to the
block's registers. The clock-to-output tables are indexed by the whole load
on the block's output driver, so add the pin's own capacitance, which the
view states, to your load when you read them by hand. A setup arc is the data
delay from the pin to the capturing register, less that register's clock
latency, plus its own setup time.

The table compares some of the arcs at the ISP and depth ports and on the
clock pin with the block's own timing.

.. include:: tables/liberty_arcs.inc

The views of run r25 were written by ``make handoff`` at the end of that run.
Their SPEFs are sign-off's extraction with the header date emptied, and the
GDS is written without header dates, so a rebuild gives the same checksums
(release record).
Views written before commit addad1f (run r14 and earlier) counted the flow's
20 fF output load twice in their clock-to-output arcs and read 0.03 to
0.09 ns slow on ``m_isp_tvalid``.

Modes
-----

The block has two modes. In func, ``test_mode`` and ``scan_en`` are 0 and
``clk_core`` runs at 7.52 ns. In scan, ``test_mode`` is 1, ``scan_en``
switches between shift and capture, and ``clk_core`` runs at 40 ns.

The Liberty views are written with ``scan_en`` and ``test_mode`` free, so
each arc is the worst over both modes. A case analysis on the block's
``test_mode`` or ``scan_en`` pin in your constraints therefore sets only the
chip logic that drives the pin and removes nothing inside the view. Set
those pins at their drivers as each chip mode requires. The views are then
safe in both modes, and pessimistic in func wherever a pin's worst arc is a
scan path.

To time the block exactly in one mode, use its netlist with its SPEF and
the mode's SDC (``nampula_dru.func.sdc`` or ``nampula_dru.scan.sdc``).
Their port budgets count from the clock pin of the register nearest the mean
clock arrival over the three corners (``-reference_pin``). At the chip level
the Liberty views take the place of these files.

Reset
-----

``rst_n`` is active low and asserted asynchronously. It is released through
a two-stage synchronizer, so hold it low for at least 4 cycles of
``clk_core``. The SRAM contents are not cleared and are never read before
they are written. In scan test, ``test_mode`` bypasses the synchronizer, so
that the tester controls every register's reset, and ``rst_n`` must change
only while ``clk_core`` is stopped.

Scan test
---------

Every flop is an sg13g2_sdfrbp_1, and every flop but the spare ones (see
"Spare cells") is on one of eight chains, each running from ``scan_in[k]`` to
``scan_out[k]``.

.. include:: tables/scan.inc

To test the block, set ``test_mode`` high and keep it there. Shift with
``scan_en`` high at up to 25 MHz, with ``rst_n`` high, and lower ``scan_en``
for the capture cycles. The clock gates take ``scan_en`` as their test
enable, so every register is clocked while you shift. The SRAM macros are not
on the chains, and their enables are held low while ``scan_en`` is high.
Every chain of the run r25 netlist shifts clean in simulation.

Spare cells
-----------

The block carries spare cells for a metal-only fix: 18 groups of 18 cells,
three groups in each lane channel, three in the north strip and three in the
east strip. Each group holds three NAND2, three NOR2 and three inverters, two
MUX2 and two scan flops (sg13g2_sdfrbp_1), with four tie-low cells and one
tie-high cell that hold every input. Gate inputs, and the flops' ``D``,
``SCD``, ``SCE`` and ``CLK``, are tied low, and the flops' ``RESET_B`` is tied
high. The cells are named ``spare_<group>_<kind>_<n>`` (for example
``spare_g04_mux2_1``), they are fixed at placement and they are on no scan
chain. Their outputs are left open.

.. include:: tables/spares.inc

For a metal-only change, you take the cells you need from the groups nearest
the logic to be changed, move their inputs from the tie nets onto the new
signals and connect their outputs, all on the metal and via layers, so the
base layers stay as they are. ``make nearest-spare KIND=nand2 X=400 Y=700``
lists the free spares of a kind nearest a point in um (``COUNT`` of them,
5 by default), where free means that every input is still on a tie net and
that the list of release 1.2's taken spares does not name the cell. The
table and the search read release 1.2's routed database, so a later change
cannot take a spare that release 1.2 uses. Release 1.2 took 17 cells in
groups g02, g12 and g13: every NOR2 and MUX2 of the three groups, and two
NAND2s of g13.
The kinds are ``nand2``, ``nor2``, ``inv``, ``mux2``, ``flop``, ``tielo``
and ``tiehi``. The spare gates and tie cells are marked dont_touch in the database, so
clear that mark on the cells you take before you connect them. The spare
flops are not marked, because the clock tree builder stops on a dont_touch
register. A spare flop that you use must be connected to a leaf of the clock
tree and to the reset net, and then timed like any other register.
Check the changed block with sign-off's ``frozen`` check, keeping
``base_layers``, so that a change to the base layers is caught.

Recurrence margin
-----------------

The search recurrence of each lane takes two cycles, and ``LANES`` sets how
many lanes share the clock. This is the worst routed slack of each lane at
the slow corner, from ``make recurrence-table``:

.. include:: tables/recurrence.inc

Hand-off views
--------------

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
     - Constraints of the func and scan modes
     - All

``make handoff`` writes them into ``build/handoff/`` from the routed
database that sign-off judges (variant ``eco2``, or the one given with
``VARIANT`` or ``ROUTED_DB``) and the SPEF of the sign-off run in
``SPEF_DIR``. It then checks with ``scripts/check_handoff.py`` that the views
agree on pins, size, corners and clock-to-output order. The fast view uses
the SRAM's fast view, which is characterized at -55 °C, with the standard
cells at -40 °C.

The tables on this page live in ``doc/tables/``. ``make integration-tables
RELEASE_RUN=<run>`` writes them again from the hand-off views, the sign-off
report and the routed database of that run.

What was not run
----------------

For run r25:

* The views have not been used in a chip-level timing run. Of their arcs,
  only those in the table above were compared with the block's own timing.
* Neither crosstalk nor dynamic IR drop was analysed, and no
  electromigration limit was checked.
* DRC did not check density, and DRC and LVS treat the SRAM macros as
  black boxes.
* Power and IR drop were computed at the typical corner only.
* The row bank estimate rests on the Liberty energies and sign-off's enable
  duties only. Neither it nor sign-off's bank figure was compared with a
  simulation of the macro itself. Sign-off's power weights every cell's
  state-dependent energies by the product of its inputs' duties; beyond the
  row banks, the error this brings for correlated inputs was not estimated.
* The scan chains were shifted in simulation. No test patterns were
  generated, so there is no fault coverage, and capture was timed at 25 MHz
  only.
* Equivalence with the RTL was proved with ``scan_en`` at 0 only.
* The extraction is nominal. Its slow and fast corners scale the
  capacitance by 1.12 and 0.88.
