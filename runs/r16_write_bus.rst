r16: the write bus first hop
============================

Sign-off's electrical check on run r14 (commit 3ce81a3, variant ``eco2``):

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
        u_row_writer.wr_data[40]$_DFF_PN0_/Q 399 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 5 pins over; worst
        g_lane[0].u_lane/write_data[40]$_DFF_PN0_/D 2.557 ns (at most 2.507)

Cause
-----

The row writer's register drives the second-hop registers of all four lanes
on one net. Read on r14's routed database with sign-off's extraction,
``u_row_writer.wr_data[40]`` runs from the writer, which the placer had put
in lane 3's channel at (777, 280) um, to lane 0 at (540, 654) and lane 2 at
(549, 276). Its half-perimeter is 633 um, but the router laid 1,930 um
(1,411 um of it on Metal5), round the east end of the lane array:

.. code-block:: text

   net                        routed   Metal2  Metal3  Metal4  Metal5
   u_row_writer.wr_data[40]   1929.8    265.2   100.7   153.3  1410.6
   u_row_writer.wr_data[17]   1873.7     16.4   276.7   372.2  1208.5
   u_row_writer.wr_data[11]   1675.6    183.6    69.5   170.6  1251.8

Upright wires can cross a lane row only in the column channel or beyond the
ends of the array, since the banks block Metal2 to Metal4. The 60 um channel
held about 110 upright nets at every row of banks, 20 of them write bus bits,
and 32 more bits went round the east end.

``repair_design`` left these nets alone in every ECO round because it
rebuilds a net's buffering from a Steiner tree of its pins. For
``wr_data[40]`` that estimate is 121 fF, within the 300 fF limit (210 fF with
the ECO's 30% margin), while the extraction of the detour is 399 fF. The nets
are not dont-touch, and their driver is the flop itself (``sg13g2_sdfrbp_2``
is kept out, so it cannot be sized up).

Fix
---

``flow/scripts/write_bus_tree.tcl`` runs before the resizer at placement.
It finds the bus from the lanes' side (every net into a
``g_lane[*].u_lane/write_*`` register's D pin that a ``u_row_writer``
register drives, since synthesis merged ``wr_bank`` with ``done_bank1``) and
checks that there are 58 bits. Each bit gets one ``sg13g2_buf_4`` for each
lane row, placed in the column channel level with that row's lane channel,
so that no segment spans more than one row. The column channel is widened
from 60 to 120 um in ``flow/scripts/macro_place.tcl`` to carry the bus to
both rows. The east strip shrinks from 380.80 to 320.80 um.

Result
------

Development run r16 took r13's synthesis through placement, the clock tree,
routing and the final stage with the changed flow, in a separate build
folder, and ran sign-off's parasitics, slack, clocks and electrical checks
on its base database (no ECO). Routed write bus nets, wire capacitance at the
slow corner from sign-off's extraction:

=============================== ===================== =====================
Item                            r14 (after two ECOs)  r16 (no ECO)
=============================== ===================== =====================
writer to repeaters, worst      399 fF (no repeater)  201 fF (65 nets)
repeaters to lanes, worst       n/a                   226 fF (116 nets)
capacitance over 300 fF         7 pins                none
slew over the kit's limit       5 pins                none
write bus nets round the array  32                    0
=============================== ===================== =====================

The same run showed nine row bank outputs (``A_DOUT``) over their 64 fF at
the slow corner, up to 91 fF. See ``runs/r16_parasitics.rst``.
