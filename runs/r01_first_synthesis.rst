r01: first synthesis and the outline
====================================

The first synthesis of the full RTL (the top and its units, partly still
uncommitted at ``5e6c1a9``) ran with ``ABC_AREA = 1``, the lanes kept as
``dru_lane`` and the flat rest. Yosys reported 25,081 cells, of which 1,713
were ABC buffers that the floorplan removes again (``RSZ-0026 Removed 1676
buffers``). Without them the netlist has 23,360 standard cells and 8 macros,
against the planned 31,000. It has 5,145 flops, all ``sg13g2_dfrbpq_1``.

.. code-block:: text

   Chip area for top module '\nampula_dru': 988855.660000
   Design area 982469 um^2 49% utilization.      (2_1_floorplan, provisional die)

The run was placed on a provisional die of 1,761.60 x 1,174.32 um, whose
utilization at the floorplan came out at 49.1%. It served to bring up the
flow and to size the outline from the floorplan's own area figure, which
counts the tie cells that ``repair_tie_fanout`` adds at the macros' tied pins
(882 ``sg13g2_tielo``, 393 ``sg13g2_tiehi``).

Outline derived from it, at 53% of 982,469 um2:

============================ =====================================
Item                         Value
============================ =====================================
Core                         1,673.76 x 1,107.54 um (x on the 0.48 um site, y on 3.78 um rows)
Core margins                 11.04 um left and right, 11.34 um top and bottom
Die                          1,695.84 x 1,130.22 um, aspect 1.5005
Utilization at the floorplan 53.00%
Lane array                   2 x 596.48 + 60 + 2 x 20 = 1,292.96 um
East strip                   1,673.76 - 1,292.96 = 380.80 um
North strip                  180 um
Lane channel                 (1,107.54 - 180 - 40 - 20 - 4 x 118.78) / 2 = 196.21 um
============================ =====================================

Placed with no timing repair, func at the slow corner gave WNS -3.948 ns and
TNS -698.721 ns (ideal clocks).
