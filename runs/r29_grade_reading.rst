Run r29: release 1.1's routed block read at 6.667 ns
====================================================

Run r29 timed release 1.1's routed block (variant ``eco2`` of the clean run
r28, commit ``b28eab5``, whose timing equals release 1.2's within 1 ps) at the
150 MHz grade's period, before any change was made for the grade. It used
sign-off's extraction of that block (``parasitics_eco2``) and the grade's
function-mode constraints (``constraints/nampula_dru_150.func.sdc``: 6.667
ns, every other line release 1.1's), in an OpenROAD session without the flow:

.. code-block:: none

   DB=.../eco2/6_final.odb SPEF=.../parasitics_eco2/parasitics SRAM_VIEWS=build/views \
     SDC=constraints/nampula_dru_150.func.sdc CORNER=slow openroad -exit scripts/grade_reading.tcl
   (again with CORNER=fast)
   python3 scripts/path_stages.py slow.log

Every setup endpoint below 1 ns at the slow corner was sorted into a class by
its worst path's start and end. Hold does not depend on the period and read
the same as release 1.1's, 0.038 ns at worst, at the fast corner.

Failing endpoints by class
--------------------------

170 endpoints fail (TNS -44.6 ns), and 1,019 keep less than 1 ns.

================================== ======= ======== ======== ===============================================
Class                              Failing < 1 ns   Worst    Worst path
================================== ======= ======== ======== ===============================================
output stage                       38      82       -0.644   ``m_isp_tready`` to ``u_output.spare_word[8]``
lane, other registers              48      345      -0.622   lane 0 ``slot[2]`` to ``start_disp[9]``
row writer, slot decode            15      55       -0.473   ``column[1]`` to ``g_word[5].u_word_gate`` enable
control                            24      57       -0.430   ``u_row_control.oldest`` to ``older_count[1]``
lane control to ``A_ADDR``         10      64       -0.335   lane 2 ``eval_bank`` to bank 0 ``A_ADDR[4]``
recurrence, first cycle            35      384      -0.160   lane 1 bank 1 ``A_DOUT[40]`` to ``bank1_data[40]``
depth converter                    0       8        +0.489   stage 11 (divisor to remainder)
output ports                       0       20       +0.631   ``write_data[20]`` to ``scan_out[1]``
output converter                   0       4        +0.746   input register
================================== ======= ======== ======== ===============================================

Each endpoint is counted once, under its worst path, so the address pins
appear under lane control and not under the second cycle. The converters'
other stages, the row-write bus and the configuration keep more than 1 ns.

The recurrence by lane, whatever the class of the endpoint:

==== =========== ================ =============== =============== ========== ===========
Lane First cycle Second cycle to  Second cycle to Lane control to ``A_ADDR`` ``A_REN``
                 ``A_ADDR``       lane registers  ``A_ADDR``      hold       hold
==== =========== ================ =============== =============== ========== ===========
0    -0.097      +0.760           +0.431          +0.034          +0.055     +0.068
1    -0.160      +0.804           +0.486          -0.182          +0.051     +0.144
2    -0.150      +0.822           +0.552          -0.335          +0.062     +0.061
3    -0.078      +0.787           +0.623          -0.085          +0.055     +0.049
==== =========== ================ =============== =============== ========== ===========

Setup is at the slow corner and hold at the fast corner, in ns. The row-write
bus keeps 4.5 ns on ``A_DIN`` and 3.6 ns on ``A_WEN`` at the slow corner.

Stage delays of each class's worst path (ns, cell counts in parentheses;
launch and capture are clock arrivals, or the mean arrival for a port):

=========================== ====== ====== =========== =========== ========== ======= ===== ======
Class                       Launch C to Q Logic       Repair      Hold delay Capture Setup Slack
                                                      buffers     cells
=========================== ====== ====== =========== =========== ========== ======= ===== ======
output stage                2.182  port   0.83 (4)    0.74 (3)    0          1.923   0.353 -0.644
lane, other registers       2.256  0.429  2.81 (10)   3.32 (9)    0          1.990   0.365 -0.622
row writer                  2.217  0.627  3.60 (15)   1.77 (5)    0          1.618   0.316 -0.473
control                     2.149  0.396  3.10 (17)   2.95 (10)   0          1.953   0.364 -0.430
lane control to ``A_ADDR``  2.260  0.540  3.97 (26)   1.69 (6)    0.83 (1)   2.031   0.436 -0.335
first cycle                 2.461  5.564  0.01 (1)    0.18 (1)    0          1.937   0.328 -0.160
=========================== ====== ====== =========== =========== ========== ======= ===== ======

For the output stage the external delay of 4.9 ns counts from the mean
arrival, 2.182 ns.

Causes and fixes
----------------

**First cycle.** Release 1.1's tree clocks the row banks late. Lane 1's bank 1
``A_CLK`` arrives at 2.461 ns, behind seven delay buffers that the tree
builder added to balance the banks with the gated lane registers, while the
read-data registers that capture ``A_DOUT`` arrive at 1.937 ns. The macro's
access (5.564 ns with derate) then leaves -0.160 ns. The fix is the designed
skew of the specification (Clocking): the banks leave the tree before it is
built, and each lane's pair hangs on a branch of its own, tapped from the
register tree where it leaves the first cycle 0.40 ns at the tree's
estimate. That moves the bank clocks about 0.3 ns ahead of the read-data
registers, 0.8 ns earlier than in release 1.1 relative to them.

**Second cycle.** From the read-data registers to ``A_ADDR`` it keeps 0.76 to
0.82 ns, and to the lane's candidate registers 0.43 to 0.62 ns, which the
bank branch does not move. The address path loses what the branch gains, so
the first cycle's goal is kept no higher than the routed floor needs.

**Lane control to ``A_ADDR``.** The search registers (``eval_bank``,
``eval_pos``) launch from the lane's gated clock at 2.26 ns, and their select
fans out through six repair buffers (1.69 ns) before the bank select. Lane 2's
path also holds a delay cell of 0.834 ns (``dlygate4sd3_1``) that hold repair
placed on the search address for the macro's hold time at ``A_ADDR``, where
hold keeps only 0.05 to 0.06 ns. A bank clock earlier by the branch's skew
adds that skew to every hold check at the bank inputs, so the delay cell is
no longer needed, and setup repair at the grade's period takes the fanout.
The address hold check of release 1.1 stays.

**Lane registers, row writer, control.** These paths met 7.52 ns in release
1.1 with room, so its repair never touched them. Their fanout runs through
chains of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (2.95 to 3.32 ns in 9 to 10
buffers). They also launch from gated branches at 2.15 to 2.26 ns and capture
at ungated registers or clock gate enables at 1.62 to 1.99 ns, since the
tree builder balances the gated branches against the free ones only coarsely.
The fix is setup repair at the grade's period, in the flow constraints of the
grade, and a tree whose gated and free branches are compared after it is
built.

**Output stage.** ``m_isp_tready`` has the locked input budget of 4.9 ns,
which leaves 1.767 ns of the 6.667 ns period, 1.19 ns after uncertainty and
the scan flop's setup. The skid buffer's 38 load enables take 1.57 ns of logic
and repair buffers behind a ``sg13g2_buf_1`` port buffer, and the capture
registers arrive 0.26 ns before the mean arrival that the budget counts from.
The fix starts with repair at the grade's period. If the tree's estimate
still misses, the capture registers take a later clock: they drive the
``m_isp_`` outputs, whose own 4.9 ns budget left them 0.6 ns and more here.

**Converters.** Neither converter fails. The depth converter's stage 11 keeps
0.489 ns and the output converter's input register 0.746 ns, so no stage is
added and no credit FIFO changes.

Not read
--------

Scan mode (40 ns) was not timed here, since only the reset bound changes
(6.667 ns). Hold was read only where the table shows it. Nothing in this run
changed the design.
