Run r30: the grade's tree, three variants judged before routing
===============================================================

Run r30 built the 150 MHz grade from its copy (``make grade-copy``, then
``grade-synth`` to ``grade-cts`` at 8 threads) three times, each time only as
far as the clock tree, and judged each variant on the tree's estimate with
the fitted wire values (``scripts/grade_reading.tcl`` with no SPEF, the
grade's function-mode constraints, slow corner for setup and fast for hold).
The reading of run r29 chose the fixes. Placement and pins were the same in
the first two variants, and the third was synthesized again after an RTL
patch.

=================== ===================================================================
Variant             Change from the one before
=================== ===================================================================
a1 (commit 7f3fb63) bank clock branches (``clk_bank_lane0`` to ``3``) tapped from the
                    register tree for a first cycle of 0.40 ns at the estimate
a2                  taps ordered by predicted arrival, with a repeater for a tap over
                    300 um away; ISP ready branch of two ``sg13g2_buf_4`` stages below
                    the leaves of the registers behind ``m_isp_tready``; repair's
                    rebuffer chains removed and setup repaired again without
                    rebuffering; ``scan_en`` and ``test_mode`` budgeted from the mean
                    arrival in the flow constraints
a3 (commit 1b0ae50) ``eco/grade150/spare_word.patch``: the skid buffer's spare entry
                    copies every popped word, so ``m_isp_tready`` reaches 20 registers
                    instead of 38
=================== ===================================================================

Worst setup slack by class at the tree's estimate, in ns (release 1.1's
routed block read at 6.667 ns in run r29 for comparison):

=========================== ======= ======= ======= =======
Class                       r29     a1      a2      a3
=========================== ======= ======= ======= =======
output stage                -0.644  -0.259  -0.174  +0.113
lane, other registers       -0.622  -0.394  +0.129  +0.286
row writer                  -0.473  +0.461  +0.483  +0.446
control                     -0.430  +0.325  +0.422  +0.289
lane control to ``A_ADDR``  -0.335  +0.243  +0.459  +0.416
recurrence, first cycle     -0.160  +0.264  +0.414  +0.458
failing endpoints           170     39      36      0
=========================== ======= ======= ======= =======

Hold at the fast corner read -0.002 ns in a2 and +0.029 ns in a3.

What each variant showed
------------------------

**a1.** The bank branches moved the first cycle from -0.160 to +0.264 ns.
Lane 2 stayed at 0.244 ns when its branch was chosen, because every clock
net above its read-data registers within 300 um of the branch buffer
already had eight loads. The register behind the worst lane path
(``min_value[9]``) had 38 ``sg13g2_buf_1`` rebuffer cells in series (4.2
ns), strung by setup repair on a side path. Repair also spent its effort on
``scan_en`` into the clock gates' test enables, which only scan mode times.
The ready paths kept -0.259 ns with ``sg13g2_buf_8`` and ``sg13g2_buf_16``
on the enable, so sizing had reached its end there.

**a2.** With the repeater, every lane found a tap that keeps 0.40 ns. The 65
chained rebuffer cells were removed and the lane paths recovered to +0.129
ns. The ISP branch brought the ready registers' clock from 0.26 ns before
the mean arrival to the mean, and the ready paths to -0.174 ns. The port
outputs of the same registers kept 0.442 ns, so the two budgets together
left only about 0.27 ns to share.

**a3.** Half of the ready fanout was the spare entry's load enable, which
needs no ready at all, since ``spare_valid`` alone says whether the copy is
held. With the patch the ready paths keep +0.113 ns and every class passes.
The bench and the design checks of sign-off passed on the patched copy
(``--only design,bench``, ``bench_cycles_per_kpixel`` 2999.4).

The branches of a3, from the flow's log (FLW-0967):

==== ============================== =========== ========= ======= ===========
Lane Tap                            Read-data   Banks     Skew    First cycle
                                    clock (ns)  (ns)      (ns)    (ns)
==== ============================== =========== ========= ======= ===========
0    ``clknet_2_1_0_clk_core_regs``  2.474       2.160     0.314   0.540
1    ``clknet_3_6_0_clk_core_regs``  2.399       2.170     0.228   0.449
2    ``clknet_2_0_0_clk_core_regs``  2.522       2.247     0.276   0.572
3    ``clknet_2_2_0_clk_core_regs``  2.472       2.227     0.245   0.438
==== ============================== =========== ========= ======= ===========

The ISP branch took 20 registers on 7 leaves. Hold repair inserted 352
buffers, against 1,012 in release 1.2's routed block, since the earlier bank
clocks add the skew to every hold check at the bank inputs. The address
hold check passed (no hold buffer on the shared address segment).

Power estimate
--------------

``make grade-power-estimate`` times the tree at the typical corner with
release 1.2's workload activity scaled to 150 MHz on the names that every
netlist shares (ports, registers, clock gates, banks) and propagated
elsewhere, and counts the banks by their cycles. On release 1.2's own routed
block the same estimate read 50.03 mW against sign-off's 46.81 mW, so it
reads 3.22 mW high at 133 MHz, 3.63 mW at 150 MHz.

=========== ========= =================== =============
Variant     Estimate  Less the bias       Target
=========== ========= =================== =============
a1          56.19 mW  52.56 mW            54.0 mW
a2          56.23 mW  52.60 mW            54.0 mW
a3          55.45 mW  51.82 mW            54.0 mW
=========== ========= =================== =============

Release 1.2's 46.81 mW scaled to 150 MHz is 52.79 mW, so a3 is about 1 mW
below release 1.2's energy per cycle, mostly from the hold buffers and
rebuffer chains that it no longer has.

Not checked here
----------------

Every figure above is the tree's estimate. Routing, extraction and the ECO
rounds follow (run r31). Scan mode was not timed at this stage.
