r17: make signoff from a clean checkout with the closure fixes
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
39becc5 with an empty ``build/`` and ``HOME``, on eight cores, in 9,400 s.
The flow had the fixes of the r16 records: the write bus repeaters in a
120 um column channel, the 1.0 ns transition limit, the fitted parasitics
with a 0.1 ns setup margin, and the clock tree fixes in the tree stage.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row nampula_dru:electrical:*: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
              nampula_dru:slack:setup/func/slow_1p08V_125C: remove the row
   ERROR ir           0 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal1', 653.54, 75.0] lies on no wire of VSS
         error drop/VDD: power.sources: ['TopMetal1', 662.66, 25.0] lies on no wire of VDD
   PASS  drc          3 of 3 items passed, 2705 s
   SIGNOFF FAIL nampula_dru (not signed off): 25 passed; failed: ir, slack, electrical

Setup and the write bus now pass, so the two rows of ``signoff/pending``
that stood for them fail as stale. The IR drop check stopped because the
feed points in ``signoff/nampula_dru.power.toml`` were written from the old
floorplan, whose grid had one more TopMetal1 pin in the 60 um column
channel. Every project check passed on the same database: the scan flush of
all eight chains, the four-state reset check, the floorplan and scan check,
the routed recurrence slack, the clock report and the hand-off views.

Fixes that followed
-------------------

* ``signoff/pending`` is emptied (commit 7553b4f), since nothing fails under
  its rows.
* The feed points are written again from the new floorplan
  (``make power-sources``, commit 8d81e16): 242 for each supply.
* Run r18 (commit 7553b4f) also carried two flow changes found on r16 and
  r17: the flow's SRAM views hold ``A_DOUT`` to 42 fF, and a register far
  from its trunk buffer gets a leaf buffer of its own when no leaf within
  reach has room.

Figures
-------

================================== =================== =============================
Item                               r14 (run of record) r17
================================== =================== =============================
setup, func, slow                  -0.129 ns           +0.114 ns
hold, fast                         +0.047 ns           +0.041 ns
capacitance, worst pin             399 fF (of 300)     53 fF on A_DOUT (of 64)
slew, worst pin                    2.557 ns            0.479 ns (A_ADDR, of 0.595)
port skew, func, slow              0.484 ns            0.310 ns
clock slew, typ                    115 ps              146 ps
placed cells                       32,273              32,183
utilization                        65.12%              65.17%
power, workload, typ               64.59 mW            64.54 mW
DRC                                0, 3,923 s          0, 2,705 s
recurrence to A_ADDR, lanes 0 to 3 0.98 to 1.25 ns     1.310, 1.254, 1.502, 1.421 ns
first cycle, lanes 0 to 3          0.64 to 1.02 ns     0.664, 0.965, 0.829, 0.630 ns
================================== =================== =============================

Weaknesses seen
---------------

The ECO's first round made timing worse before its second round repaired
it. On sign-off's extraction the base read -0.352 ns (8 endpoints), the
first round's own estimate after repair +0.152 ns, and sign-off's
extraction of that round -0.814 ns on 624 endpoints. ``repair_design
-max_wire_length 800`` had split long nets in the output stage with
``sg13g2_buf_1`` repeaters, which drive 130 to 160 fF of routed wire at up
to 1.03 ns (``wire6675``, ``wire6679``, ``wire6696`` on the path into
``u_output.merge_lane[0]``). The second round resized them and ended at
+0.114 ns at sign-off. Keeping ``sg13g2_buf_1`` out of the ECO's repeaters
would remove the detour through a failing state. It has not been tried.

The clock slew of 146 ps against 150 is ``u_config.conv_num[2]``, one of
three registers that the tree stage left on a trunk net because no leaf
with room was within reach, the case that r18's flow handles.

The row writer's word FIFO
--------------------------

The path from ``u_row_writer.column`` to the word FIFO (``word_mem``) was
the worst in r13 and r14, and it is the worst after placement here too
(-0.276 ns in the flow's estimate before the clock tree). Read on r17's
final database with sign-off's SPEF at the slow corner, it keeps +0.312 ns:

.. code-block:: text

   Startpoint: u_row_writer.column[1]$_DFFE_PN0P_
   Endpoint: u_row_writer.word_mem[123]$_DFFE_PN0P_
                      2.218    2.218   clock network delay (propagated)
        6    0.028    0.432    2.650 ^ u_row_writer.column[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbp_1)
        ...
        8    0.046    0.348    8.162 v fanout1644/X (sg13g2_buf_1)
        1    0.004    0.094    8.373 v _20305_/Y (sg13g2_o21ai_1)
                      1.766    9.286   clock network delay (propagated)
                               0.312   slack (MET)

The path has 22 cells: from the writer's column count through the decode of
the write slot to the 285 storage registers (19 slots of 15 bits), with four
levels of fanout buffers on the decoded selects. The word registers sit behind the FIFO's
own clock gate (``u_row_writer.fifo_clk``), whose tree reaches them 0.45 ns
before the column register's clock, and that skew is a third of the path's
cost beyond its logic. Nothing was changed on this path: with the repair
margin and the ECO it has 0.3 ns to spare.
