RTL freeze
==========

The RTL is frozen at commit ``6fddaf3``: ``rtl/`` has not changed since, and
every later run is of that RTL. From here on an RTL change needs a reason
from a report, a review row or a failing test, and goes into this record.

================================ ==========================================
Item                             Value
================================ ==========================================
RTL                              ``rtl/`` at ``6fddaf3``, ``LANES`` = 4
Synthesized cells                25,234, of which 23,517 without ABC
                                 buffers (r13, clean rebuild)
Routed cells, after the ECOs     32,273 without fill (r14, sign-off's count)
Die                              1,695.84 x 1,130.22 um = 1,916,672 um2,
                                 aspect 1.5005
Core                             1,673.76 x 1,107.54 um = 1,853,756 um2
Utilization at the floorplan     53% of the first synthesis' area
                                 (``runs/r01_first_synthesis.rst``)
Routed utilization               65.1% without fill (r14)
================================ ==========================================

The outline follows from the first synthesis at 53% and 1.5:1 and has not
changed since run r02. Coverage (lines and branches) and the mutant check
run in CI from this point, as they already did before it.

Release 1.1: finer clock gating
-------------------------------

Sign-off's power report of run r19 (bench run ``workload``, typical corner)
gives 64.86 mW for the block, of which 22.05 mW is in its 5,151 scan flops.
A flop takes about 5 uW while its clock runs in every cycle and about 4 nW
behind a closed gate. Of the 5,151 flops, 1,657 were on the ungated clock
and 3,494 behind eleven unit-level gates, and the lanes' and the output
converter's gates are open in 96% of the workload's cycles. By unit, the
r19 report gives the lanes 10.66 mW (1,820 flops), the output converter
4.19 mW (741), the rest of the output stage 2.22 mW (876), the row writer
1.94 mW (623), the depth converter 1.58 mW (631), row control 1.00 mW (295)
and the configuration 0.45 mW (163). The release's goal is 48.0 mW.

The RTL therefore changes after the freeze. Each register that loads in few
cycles gets a ``dru_clock_gate`` whose enable is its own load condition,
ORed with ``~rst_n``. The lanes' read-data registers, the row banks' clocks
and every register on a port path stay on ``clk_core``. The specification
("Clocking", "Clock gating") lists the 133 gates and gives the generated
enable table. The groups that are now gated, or gated more finely, are:

* both reciprocal dividers, one gate for each stage, opened by that stage's
  valid bit;
* in each lane, the write hop's address and data (``wr_en``), the head and
  tail contexts (slot 11), the start operands, the three held addresses and
  the best result (their slots), the three seed candidates (seed evaluated
  and not yet converged) and the next-row register (``row_push``);
* in the output stage, each lane's result register and result FIFO, and
  each of the 21 output FIFO entries;
* in the row writer, each of the 19 word FIFO slots and 2 descriptor slots,
  the row begin fields (``start_row``) and the write bus's address and data
  (``emit``);
* in row control, the ``row_`` and ``rec_`` fields (``answer``), and in the
  configuration, the converter operands (``pass``).

``make enable-activity`` (``scripts/enable_activity.py``) measures each
group's enable in the workload run on a Yosys netlist of the RTL with
explicit enables. Its count of flops clocked in a cycle, by unit, is:

=========================== ======= ============= ============
Unit                        Flops   Clocked,      Clocked,
                                    ``6fddaf3``   ``db37aa1``
=========================== ======= ============= ============
``g_lane[*].u_lane`` (4)    1,844   1,804         821
``u_output.u_convert``      762     734           257
``u_output``, the rest      876     475           158
``u_row_writer``            622     348           110
``u_depth_converter``       648     221           217
``u_row_control``           295     177           105
``u_config``                163     80            51
total                       5,212   3,842         1,721
=========================== ======= ============= ============

The netlist behind this count has 5,212 flops, against the 5,151 that
synthesis keeps. The open gates add from 5.8 to 22.9 a cycle. At about
5 uW a flop, 2,121 fewer flops clocked a cycle give an estimated
10.6 mW less, and the 17 more open gates cost about 0.1 mW. This is an
estimate from the RTL and not a power report: the clock buffers behind
the closed gates also idle, which it leaves out, and no layout of this RTL
has been built. The depth converter gains nothing, since its words arrive
back to back and its old gate was already closed between bursts.

The RTL of ``db37aa1`` was checked as follows, each with its own output
folder under ``build/``:

================================================ ==========================================
Check                                            Result
================================================ ==========================================
``signoff run ... --only lock,design,bench,``    design, bench and coverage pass, lock N/A;
``coverage,mutants``                             100% of lines, 98.8% of branches; mutants
                                                 30 of 30 and 18 of 20 (bars 26 and 14)
workload throughput (``cycles_per_kpixel``)      2,999.4, limit 3,030
``make reset-xcheck``                            pass
``make synth``                                   5,151 flops, 133 sg13g2_slgcp_1, 22,478
                                                 cells (25,234 in r19), size check passes
``signoff run ... --only equiv,rtl,gatesim``     all three pass, with the synthesized
on the synthesized netlist                       netlist standing in for the final one
================================================ ==========================================

The two surviving mutants are the ones of release 1.0 (93, lane 1's
evaluation context valid in every cycle, and 94, lane 2's slot counter
running while idle). The synthesized netlist has fewer cells because the
gated registers load without a hold multiplexer.

Not run: placement, clock tree, routing and every sign-off check on a
layout. Setup and hold on the new gates' enables and gated branches, the
port skew and the power of the routed block are therefore still open, and
the saving above is an estimate until a power report of a routed block
confirms it.

The clean run r23 (``runs/r23_make_signoff_clean.rst``) then placed, routed
and signed off this RTL with the planned tree: SIGNOFF PASS, the gating
checks and slack passing at every corner, the routed flush of all eight
chains and gatesim passing. Sign-off's power of the registers fell from
22.05 mW (r19) to 12.33 mW, and of the whole block from 64.86 to 36.30 mW,
of which the planned tree alone gave 16.13 mW in run r21.
