Nampula-DRU specification
=========================

Nampula-DRU registers depth to color. It sits between the depth receiver and
the color ISP of the RGB-D camera SoC and gives the ISP one depth value for
every color pixel, with no holes. Both streams arrive rectified to a common
row grid, so the epipolar line of each color pixel is its own row in the depth
image. The block converts each depth row to disparity, stores the row once in
every search lane, searches it by fixed-point iteration for every color
pixel, converts the winning disparity back to millimeters and sends the rows
to the ISP in raster order.

The block is one flat hard macro on IHP SG13G2, clocked by ``clk_core`` at
133 MHz (7.52 ns). It has four search lanes and eight
RM_IHPSG13_1P_256x48_c2_bm_bist macros, about 31,000 standard cells in all.
What is seen at the ports is given in :doc:`interface`. This page gives the
algorithm, the units, the schedule and the budgets behind it.

Data flow
---------

.. code-block:: text

   s_depth_ --> dru_config --> dru_reciprocal (z to d) --> writer FIFO --> dru_row_writer
                    |                                                          |
                    |                      write bus, two registered hops      v
                    |                 +--------------+--------------+-------------+
                    v                 v              v              v             v
             dru_row_control ---> dru_lane 0     dru_lane 1     dru_lane 2    dru_lane 3
                ^      |           (2 macros)    (2 macros)     (2 macros)    (2 macros)
   color_frame -+      |              |              |              |             |
   color_line  -+      v              v              v              v             v
                   row records --> dru_output: lane FIFOs, raster merge, dru_reciprocal
                                   (d to z), output FIFO, skid buffer --> m_isp_

============================= ==================== ====================================================
Unit                          Module               Job
============================= ==================== ====================================================
configuration                 ``dru_config``       depth port register, configuration words, shadow and
                                                   active sets, dropping while unpaired, converter credits
depth converter               ``dru_reciprocal``   d = round(K / z), one word a cycle, no stall; from
                                                   release 1.2, d = 0 for z = 65,535 as for z = 0
row writer                    ``dru_row_writer``   writer FIFO, packs four disparities a word, pads rows,
                                                   drives the write bus
row control                   ``dru_row_control``  bank states, frame pairing, line requests, row dispatch
search lane (4)               ``dru_lane``         every fourth column of a row, three seeds a pixel
SRAM wrapper (8)              ``dru_sram``         RM_IHPSG13_1P_256x48_c2_bm_bist, BIST pins tied off
output stage                  ``dru_output``       lane result FIFOs, raster merge, output converter,
                                                   output FIFO, skid buffer
clock gate                    ``dru_clock_gate``   sg13g2_slgcp_1, test enable on ``scan_en``
reset synchronizer            ``dru_reset_sync``   two flops, bypassed in ``test_mode``
============================= ==================== ====================================================

``LANES`` sets the lane count (2 to 4, planned 4) and the macro count at
2 x ``LANES``. Lane i takes the columns x with x mod ``LANES`` = i.

Search
------

Each depth row is held as disparities D[0] to D[W-1], where W is the row
width of its frame. For column x a seed starting from disparity d0 runs
exactly four iterations:

.. code-block:: text

   step(d)  = clamp((16x + s*d + 8) >> 4, 0, W-1)     s = +1 (SHIFT_DIR 0) or -1 (SHIFT_DIR 1)
   p0       = step(d0)
   for j in 0..3:
       dj     = D[pj]
       pj+1   = step(dj)
       if not converged and |pj+1 - pj| <= 1:
           converged = true, candidate = dj
   final    = d3

The shift is arithmetic, so the position and not the disparity is rounded
half up, and both directions round a tie toward the larger column. For
example x = 100, d = 40 (2.5 columns) gives 103 with SHIFT_DIR 0 and 98 with
SHIFT_DIR 1.

Every pixel starts three seeds: the minimum disparity, the maximum disparity,
and the lane's previous result (the winner of column x - ``LANES``, or the
minimum disparity for the lane's first column of a row). The winner is the
largest candidate among the seeds that converged, or the largest final
disparity if none converged. A converged seed keeps reading, so every pixel
takes the same time.

Rows, banks and requests
------------------------

Each lane holds two macros, bank 0 and bank 1. Each macro holds one row of up
to 1,024 disparities, four to a 48-bit word: word w holds columns 4w to
4w + 3, column 4w + k in bits 12k + 11 to 12k. Every row is written into the
same bank of every lane, and rows go to bank 0 and bank 1 in turn.

Row control keeps, for each bank, a state (free, writing, stored, searching),
the row's descriptor (K, minimum and maximum disparity, width, direction), its
depth frame tag and a drop flag. A row becomes stored only after its last word
has left the second write hop. A searching bank becomes free only after every
lane has issued its last read of the row. Banks are stored and searched in the
order in which they were written.

Line requests are counted in two request slots, the older and the current
color frame. Each slot holds the color frame tag, the outstanding line count
(11 bits), a first-line flag, a zero flag and the width for rows of zeros.
Frame tags are two bits wide. The pairing rules of :doc:`interface` keep
depth at most one frame ahead of color, so a tag one above the head request's
tag is newer, and a tag one or two below it is older. A tag two above cannot
occur, because the depth frame in between holds a bank.

Row control serves the oldest outstanding request (the head) and decides, at
most once a cycle, what to do with the oldest occupied bank. A bank is
occupied while it is writing or stored. A searching bank no longer counts, so
the next row can go to the lanes while the last pixels of the row before are
still being searched.

============================================================ ================================================
Condition                                                    Action
============================================================ ================================================
bank stored, and its drop flag set or its tag older than     free the bank unsearched
the head (the current color frame if no request is
outstanding)
head has its zero flag set                                   send a row of zeros for the head
bank stored, tag equal to the head's                         send the row to the lanes and the output stage
bank tag newer than the head's, or no bank occupied and      send a row of zeros for the head
the writer has started a newer depth frame
otherwise                                                    wait
============================================================ ================================================

A row goes out only when every lane can take it and the output stage has a
free row record. At a ``color_frame`` the current slot becomes the older slot
and a new current slot opens, unless the block re-pairs. At a re-pair both
slots take the zero flag and keep their widths, every occupied bank takes its
drop flag, and no slot opens until color frame 0 of the new pairing.

Pairing states
--------------

=================== ============================================ ============================================
State               Depth port                                   Color pulses
=================== ============================================ ============================================
``WAIT_COLOR``      pixels dropped, configuration words taken    a ``color_frame`` with no outstanding
                                                                 request moves to ``WAIT_DEPTH``
``WAIT_DEPTH``      pixels dropped up to the next frame start,   ignored
                    which is marked as the pairing start and
                    passed on; ``dru_config`` reports it to
                    row control at once
``WAIT_FIRST``      rows of depth frame 0 stored                 the next ``color_frame`` opens color frame
                                                                 0 and moves to ``RUN``
``RUN``             normal                                       requests counted
=================== ============================================ ============================================

In ``WAIT_FIRST`` and ``RUN`` a re-pairing event (a ``color_frame`` or a frame
start pixel, as the interface lists them) returns to ``WAIT_COLOR``. A frame
start pixel that causes it is dropped.

``dru_config`` reports the pairing start to row control within two cycles of
taking the pixel, and row control moves to ``WAIT_FIRST`` then, so a
``color_frame`` 5 cycles later is already color frame 0. The mark also
travels with its pixel through the converter, so that rows in flight before
it can be told apart: every row that the writer begins from the re-pair (or
reset) up to the marked row takes the drop flag. Tags restart at 0 on the
marked row.

Units and their ports
---------------------

Every unit is clocked by ``clk`` (``clk_core`` at the top) and reset by
``rst_n``, the synchronized reset, asynchronously. Signals between units are
registered at the sender. A pulse is one cycle high.

**dru_reciprocal**

====================== ===== ============================================================
Port                   Dir   Meaning
====================== ===== ============================================================
``in_valid``           in    a word enters
``in_num``             in    ``NUM_W`` bits, K
``in_den``             in    ``DEN_W`` bits, z or d
``in_side``            in    ``SIDE_W`` bits, carried unchanged
``out_valid``          out   exactly ``LATENCY`` cycles after ``in_valid``
``out_quo``            out   ``Q_W`` bits: 0 if the divisor is 0 (or all ones with
                             ``ONES_INVALID``), 2^Q_W - 1 if 2K + den >= 2 * 2^Q_W * den,
                             else floor((2K + den) / 2den)
``out_side``           out   ``in_side`` of the same word
====================== ===== ============================================================

It is a restoring divider with ``BITS_PER_STAGE`` quotient bits a stage and
``LATENCY`` = ``Q_W`` / ``BITS_PER_STAGE`` + 2 (an input register and the
saturation stage). It has no stall: a word that enters leaves ``LATENCY``
cycles later. The depth converter has ``NUM_W`` 24, ``DEN_W`` 16, ``Q_W`` 12.
The output converter has ``NUM_W`` 24, ``DEN_W`` 12, ``Q_W`` 16.

**Release 1.2: a depth of all ones.** From release 1.2 the depth converter
gives disparity 0 for a depth of 65,535 (0xFFFF), as it does for a depth of
0. Release 1.1 converts 65,535 as a depth, to round(K / 65535), which is not
0 for K of 32,768 or more. The change is metal-only on release 1.1's layout.
The parameter ``ONES_INVALID`` (default 0) is set only on the depth
converter. There stage 0 tests ``den_q`` for all ones after the zero test
and then loads the divisor as it is, a cleared remainder, and a cleared
dividend except bit 8, which keeps the sum. Release 1.1's synthesis left the
zero test off that bit, so the gate change keeps it too, and it cannot reach
the quotient over a divisor of all ones with a cleared remainder: the
quotient is 0. The output converter keeps ``ONES_INVALID`` at 0 and
synthesizes as in release 1.1, since its divisor is a disparity and 4,095 is
the saturated near surface. Latency, throughput, flow control and the
configuration words do not change.

**dru_lane** (parameters ``LANE``, ``LANES``)

======================== ===== =================================================================
Port                     Dir   Meaning
======================== ===== =================================================================
``scan_en``              in    holds the macros inactive
``wr_en``                in    write bus after the first hop
``wr_bank``              in    bank written
``wr_addr[7:0]``         in    word address
``wr_data[47:0]``        in    four disparities
``row_push``             in    pulse: next row offered; only when the lane's next-row register
                               is empty
``row_bank``             in    bank of that row
``row_width_m1[9:0]``    in    width minus one
``row_disp_min[11:0]``   in    minimum disparity
``row_disp_max[11:0]``   in    maximum disparity
``row_dir``              in    shift direction
``row_taken``            out   pulse: the offered row became the lane's next row of work
``bank_done``            out   pulse: the lane has issued its last read of a row (at once for
                               a row in which the lane has no column)
``bank_done_bank``       out   the bank of that row
``res_valid``            out   pulse: the winner of the lane's next column
``res_disp[11:0]``       out   winning disparity
``res_credit``           in    pulse: the output stage freed one of the lane's four result
                               slots
======================== ===== =================================================================

The lane registers the write bus a second time (the second hop) next to its
macros. Each macro has its own enable, and its address comes from the write
bus while the bank is being written and from the search otherwise. The lane
starts a pixel only with a result credit, so a started pixel always
completes. It keeps a one-entry next-row register, so the next row's first
seeds start in the last period of the row before, with no gap.

**dru_output** (parameter ``LANES``)

======================== ===== =================================================================
Port                     Dir   Meaning
======================== ===== =================================================================
``rec_push``             in    pulse: a row record, in request order
``rec_zero``             in    the row is all zeros (no lane takes part)
``rec_first``            in    first row of a color frame (``m_isp_tuser``)
``rec_width_m1[9:0]``    in    width minus one
``rec_k[23:0]``          in    K for the output converter
``rec_credit``           out   pulse: a row record slot was freed (four slots)
``res_valid[LANES]``     in    lane results
``res_disp[LANES][12]``  in    lane results
``res_credit[LANES]``    out   pulse: one result of that lane was taken
``m_isp_*``              out   ISP stream (``m_isp_tready`` in)
======================== ===== =================================================================

For a searched row the merge takes column x from lane x mod ``LANES``, for
x = 0 to W - 1. Every merged word enters the output converter only with a
credit for the output FIFO, and the FIFO feeds a two-entry skid buffer, which
is the only logic that ``m_isp_tready`` reaches.

**Wrappers.** ``dru_sram`` (``clk``, ``scan_en``, ``men``, ``wen``, ``ren``,
``addr[7:0]``, ``din[47:0]``, ``dout[47:0]``) holds ``A_MEN`` low while
``scan_en`` is high, ties the BIST pins inactive, ``A_DLY`` high and ``A_BM``
to all ones. ``dru_clock_gate`` (``clk``, ``enable``, ``scan_en``, ``gclk``)
is one sg13g2_slgcp_1. ``dru_reset_sync`` (``clk``, ``rst_n``, ``test_mode``,
``rst_sync_n``) is two flops with asynchronous clear, bypassed in
``test_mode``.

Lane schedule
-------------

A lane reads one macro every cycle on a 12-slot period. In period n it
finishes the previous-result seed of its pixel n and runs the minimum and
maximum seeds of its pixel n + 1 (or of the first pixel of the next row):

==== === === === === === === === === === === === ===
Slot 0   1   2   3   4   5   6   7   8   9   10  11
==== === === === === === === === === === === === ===
Read P   m   P   M   P   m   P   M   m   M   m   M
==== === === === === === === === === === === === ===

P is the previous-result seed, m the minimum seed and M the maximum seed.
A read in slot s is evaluated in slot s + 1, so the minimum seed keeps its next
address for two cycles after slot 2 and one after slot 6, and the maximum seed
two after slot 4. The minimum and maximum results of pixel n (converged flag,
candidate, final) are folded into one held register in slot 1, before those
seed registers are reused. The last read of P is evaluated in slot 7, so all
candidates of pixel n are known after slot 8. Slots 9 to 11 choose the winner
and the start position of P for pixel n + 1, which reads in slot 12.

The recurrence takes two cycles:

* First cycle: the macro holds the address presented at the edge, and both
  banks' read data are registered at the DOUT pins.
* Second cycle: the data passes the bank select, the 4:1 disparity select on
  the position's low two bits, the 12-bit add, the clamp and the convergence
  compare, the next-address mux and the macro's own address mux.

The convergence compare feeds only the candidate registers, never the
address. Seed start positions are computed ahead in their own registers.

Flow control
------------

No pipeline stalls from a port. Stalls travel as registered credit counts:

* The depth port takes a word only with a free slot in the writer FIFO, counted
  from the port through the converter. The writer FIFO holds at least as many
  words as its credit loop has cycles, so the port can take one word every
  cycle while the writer drains it. The loop is 19 cycles (port register,
  configuration stage, converter latency 14, the writer's head register, the
  credit return and the ``s_depth_tready`` register), and the FIFO holds 20
  words. The writer spends one more cycle beginning each row and one on each
  four columns that it pads, and the FIFO fills by what these cost, as well
  as when neither bank can take the next row.
* The frame descriptors wait in a two-entry queue between ``dru_config`` and
  the writer, with its own credit, so the port also stops while two frame
  starts wait for their rows.
* A lane starts a pixel only with a free slot in its result FIFO of four.
* The merge sends a word into the output converter only with a free slot in
  the output FIFO, which holds at least as many words as its credit loop has
  cycles. The loop is 20 cycles (converter latency 18, the FIFO write and the
  credit return), and the FIFO holds 21 words. A smaller FIFO caps the rate at
  its depth in words for each round trip.
* Row control sends a row only with a free row record in the output stage,
  which keeps its own copy of each row's descriptor, since a bank is freed
  before its results have left.

Throughput
----------

Each lane finishes one pixel every 12 cycles, so ``LANES`` lanes give one
pixel every 12 / ``LANES`` cycles. Four lanes give one pixel every three
cycles, 44.3 Mpixel/s at 133 MHz, against 18.4 Mpixel/s for
640 x 480 at 60 frames per second. The writer takes a word every cycle and
one more cycle to begin each row, so it fills a 640-pixel row in 641 cycles,
while its search takes 1,920, and a stored row is always waiting for the
lanes. Rows of more than 2 x ``LANES`` columns follow each other with no gap,
which gives 3,000 cycles for every 1,000 output pixels, and a narrower row can
take up to 12 cycles more, 6 a row on average. The bench's workload run measures this figure
(``cycles_per_kpixel``), and the specification's limit is 3,030.

Reset and test
--------------

``rst_n`` clears every register through ``dru_reset_sync``. The minimum
assertion is 4 cycles of ``clk_core``. The reset clears asynchronously, so the
length only has to cover the two synchronizer flops and a margin. The
macros' contents are not cleared and are never read before they are written.

Full scan uses sg13g2_sdfrbp_1 in eight chains, balanced within one flop and
ordered by placement. No chain ends on the first flop of the reset
synchronizer. The 133 clock gates are ``dru_clock_gate`` instances in the
RTL (see "Clock gating"), each with its test enable on ``scan_en``.
Synthesis infers none. The macros are not in the chains, and
their enables are held low while ``scan_en`` is high.

Floorplan
---------

The outline is sized from the first synthesis (run r01): 982,469 um2 of
cells, ties and macros at the floorplan, which at the starting utilization of
53% gives a core of 1,853,756 um2. At 1.5:1 and on the kit's site and row grid
that is a core of 1,673.76 x 1,107.54 um and a die of 1,695.84 x 1,130.22 um
(aspect 1.5005).

=================================== ============================================
Region                              Size and contents
=================================== ============================================
lane array, west                    2 x 596.48 + 120 + 2 x 20 = 1,352.96 um wide;
                                    lanes 0 and 1 above lanes 2 and 3
lane                                bank 0 (R0) above, bank 1 (MX) below, pins
                                    facing the lane channel between them
lane channel                        (1,107.54 - 180 - 40 - 20 - 4 x 118.78) / 2
                                    = 196.21 um high, holding the lane logic with
                                    the read-data registers under the DOUT pins
channel between lane columns        120 um: write bus down with one repeater
                                    for each bit and lane row, lane results east
north strip                         180 um: configuration, depth converter, row
                                    writer, under the ``s_depth_`` pins
east strip                          1,673.76 - 1,352.96 = 320.80 um: output
                                    stage, under the ``m_isp_`` and ``color_``
                                    pins
macro halo                          20 um, no standard cell inside it
=================================== ============================================

The clock, reset and test pins are on the south edge. Pins use Metal2 and
Metal3.

About 1% of the placed cells are spares for metal-only changes: 18 fixed
groups of 18 cells, three in each lane channel, three in the north strip and
three in the east strip, with every input on a tie cell and no flop on a
scan chain.

Clocking
--------

``clk_core`` is the only functional clock. One tree from the south pin feeds
every register, every clock gate and the eight macro clock pins, and the
macros' clocks are balanced with their lanes' read-data registers. The
kit's Liberty limits fanout to 8, which binds the tree too. ``scan`` mode
runs the same clock at 40 ns with ``test_mode`` high, which bypasses the
reset synchronizer, and ``scan_en`` free.

The tree's buffers are chosen by level from the kit's typical Liberty, and
its slew limit at the registers' clock pins is 150 ps at the typical corner.
Each level is sized for about two thirds of that limit, so that the slow
corner and the extracted wire still leave margin.

=================== ================================= =====================
Level               Load                              Buffer
=================== ================================= =====================
leaf                8 clock pins of 2.94 fF, and up   ``sg13g2_buf_4``
                    to 250 um of wire (a cluster 100
                    um across) at 0.157 fF/um, about
                    63 fF
trunk               200 um of wire between buffers,   ``sg13g2_buf_8``
                    31 fF, and the next level's
                    inputs, up to 30 fF
root                the first trunk segment from the  ``sg13g2_buf_8``
                    clock pin or a clock gate
=================== ================================= =====================

A leaf of ``sg13g2_buf_2`` gives about 135 ps into 63 fF, too close to the
limit, and ``sg13g2_buf_4`` gives about 78 ps. ``sg13g2_buf_8`` would gain
little on a leaf for twice the internal energy (0.037 against 0.019 pJ a
rising edge). A trunk of ``sg13g2_buf_8`` gives about 44 ps into 60 fF and
keeps the long segments sharp. ``sg13g2_buf_16``, the tree builder's own
choice when no list is given, draws 0.074 pJ a rising edge and loads its
driver with 17 fF, four times an ``sg13g2_buf_4``. Clusters keep at most 8
sinks because of the fanout limit, and trunks are buffered every 200 um.
After the tree stage, clock nets over the fanout limit are split, and
registers hung on a trunk far from its buffer are moved to a leaf.

The recurrence budget at the slow corner is 7.52 ns less 225 ps of
uncertainty and 5% of derate on each side. The first cycle holds the macro
access (about 5.3 ns into the read-data registers). The second cycle holds
about 17 cells from the read-data registers to the macro address pins, 3.8 ns
before wires in the lane's own synthesis, and the macro's address setup is
negative. The macros' hold times (up to 1.4 ns) need delay on short paths
into their pins. That delay goes on side branches, such as the seed start
registers, and never on the recurrence's shared segment.

Clock gating
~~~~~~~~~~~~

A register that loads in few cycles sits behind a ``dru_clock_gate`` whose
enable is the register's load condition, or the union of the conditions of
the registers behind it, so no register misses an edge on which it loads. Every gate is open while ``rst_n`` is asserted
(``enable`` ORed with ``~rst_n``), because a simulation that starts in
reset never sees a falling reset at the flops. The gates are fed from
``clk_core`` directly and never from another gate, so the tree has one gate
level.

These registers stay on ``clk_core`` without a gate:

* the row banks' clock pins (``A_CLK``) and the lanes' read-data registers
  (``bank0_data``, ``bank1_data``), because the recurrence's first cycle has
  0.676 ns of slack at the slow corner (run r19),
* every register on a port path: the depth port registers and
  ``s_depth_tready`` in ``dru_config``, the color pulse registers in
  ``dru_row_control``, and the skid buffer with the ``m_isp_`` outputs in
  ``dru_output``, because the port skew (0.242 ns of the 0.5 ns budget) and
  the fast-corner hold slack (+0.052 ns) of run r19 leave no room for a
  gated branch,
* counters, pointers, valid bits and state, which change in most cycles or
  are too small to pay for a gate.

=================== ========================================= ===================== ==========================================
Unit                Gate                                      Enable                Registers
=================== ========================================= ===================== ==========================================
``dru_config``      ``u_config_gate``                         configuration or      shadow set, active K, descriptor
                                                              frame word in the
                                                              port register
\                   ``u_conv_gate``                           ``pass``              converter operands
``dru_reciprocal``  ``u_input_gate``                          ``in_valid``          input register
\                   ``g_stage_gate[s].u_gate``, one a stage   ``valid[s]``          set-up stage (s = 0) and quotient stage s
``dru_row_writer``  ``g_word[n].u_word_gate``, 19             push into slot n      word FIFO storage slot n
\                   ``g_desc[n].u_desc_gate``, 2              push into slot n      descriptor FIFO slot n
\                   ``u_row_gate``                            ``start_row``         row begin fields and open row descriptor
\                   ``u_bus_gate``                            ``emit``              ``wr_addr``, ``wr_data``
``dru_row_control`` ``u_bank_gate``                           ``row_begin``         bank descriptors
\                   ``u_answer_gate``                         ``answer``            ``row_`` and ``rec_`` fields
``dru_lane``        ``u_gate``                                lane not idle, or a   slot counter, evaluation context and
                                                              row held              search state below
\                   ``u_write_gate``                          ``wr_en``             ``write_addr``, ``write_data``
\                   ``u_context_gate``                        slot 11               head and tail contexts
\                   ``u_start_gate``                          slots 7, 8 and 9      start operands
\                   ``u_min_hold_gate``                       slots 2, 6 and 8      ``min_hold``
\                   ``u_max_hold_gate``                       slots 4 and 9         ``max_hold``
\                   ``u_prev_start_gate``                     slot 10               ``prev_start``
\                   ``u_min_gate``, ``u_max_gate``,           seed evaluated and    seed candidates (``_conv``, ``_value``)
                    ``u_prev_gate``                           not yet converged
\                   ``u_best_gate``                           slots 1 and 9         ``best_conv``, ``best_value``
\                   ``u_held_gate``                           ``row_push``          next-row register except ``row_held``
``dru_output``      ``u_record_gate``                         ``rec_push``          row records
\                   ``g_result[l].u_result_gate``, 4          ``res_valid`` or      ``result_disp``, result FIFO of lane l
                                                              ``result_valid`` of
                                                              lane l
\                   ``g_fifo[n].u_fifo_gate``, 21             ``convert_valid``     output FIFO entry n
                                                              into entry n
=================== ========================================= ===================== ==========================================

The lane gates other than ``u_gate`` open only within the lane gate's own
enable, so they never clock a register of an idle lane. Two instances of
``dru_reciprocal`` (12 and 16 quotient stages) give 14 and 18 gates, the
four lanes 12 each, which with the other units makes 133.

The table below gives, for each register group, the share of cycles in
which it loads (its enable is active and its clock runs) and, on the RTL
before and after the gating, whether its clock is gated and the share of
cycles in which it runs. A group holds
a register of every lane, stage or entry. ``make enable-activity`` writes it:
it reads the RTL into Yosys with ``proc`` and ``opt_dff``, so that every
flop's load condition is an explicit enable pin, runs the bench's
``workload`` case on that netlist with Verilator, and counts each enable and
gate in the dump of the cycles out of reset.

.. include:: tables/enable_activity.inc

Clocking of the 150 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 runs ``clk_core`` at 6.667 ns with release 1.2's function, the
same port budgets in ns, 225/50 ps of uncertainty and 5% of derate. At that
period release 1.1's layout misses by 0.644 ns (run r29), and the recurrence's
first cycle by 0.160 ns, because its tree clocks the row banks 0.52 ns after
the read-data registers. The grade's tree differs from release 1.1's in three
places.

**Bank clock branches.** The row banks' ``A_CLK`` pins leave ``clk_core``
before the tree is built, so the tree builder neither balances them nor
delays them. After the tree, each lane's two banks hang on a branch of their
own: net ``clk_bank_laneN``, driven by ``clkbuf_bank_laneN`` (an
``sg13g2_buf_8`` halfway between the two clock pins), whose input taps an
ungated net of the register tree above the lane's read-data registers. A tap
driven more than 300 um away is reached through a repeater
(``clkbuf_bank_laneN_tap``), and none lies beyond 700 um. The flow tries the
taps from the latest driver up and keeps the first that leaves the first
cycle ``GRADE_FIRST_CYCLE_SLACK`` (0.40 ns) at the tree's estimate. The
skew of a lane is the read-data registers' mean clock arrival less the bank
clock. It moves these paths:

==================================== ====== ===================================
Path                                 Moves  Margin that carries it
==================================== ====== ===================================
first cycle, ``A_CLK`` to the        gains  set to 0.40 ns at the estimate,
read-data registers                         0.15 ns routed
second cycle, read-data registers    loses  0.76 to 0.82 ns in run r29 before
to ``A_ADDR``                               the skew
lane control to ``A_ADDR``           loses  setup repair at the grade's period
row-write bus to ``A_DIN``,          loses  3.6 ns and more in run r29
``A_WEN``, ``A_MEN``, ``A_REN``
hold at every bank input             gains  the skew at the fast corner
hold at the read-data registers      loses  1.7 ns and more at the fast corner
==================================== ====== ===================================

The candidate registers take the read-data registers' clock, so the branch
does not move them. The first cycle's goal is the least that covers the
routed floor of 0.15 ns and the difference between the estimate and
sign-off's extraction of the ``A_DOUT`` wires, since any skew beyond it
comes off the address paths. With the earlier bank clock, hold repair no
longer needs a delay cell on the search address (release 1.1 had one of
0.834 ns in lane 2), and the address hold check stays. The lanes' branches
of run r30 (tree estimate):

==== ================================ =============== ========== ======== ===========
Lane Tap                              Read-data clock Bank clock Skew     First cycle
==== ================================ =============== ========== ======== ===========
0    ``clknet_2_1_0_clk_core_regs``   2.474 ns        2.160 ns   0.314 ns 0.540 ns
1    ``clknet_3_6_0_clk_core_regs``   2.399 ns        2.170 ns   0.228 ns 0.449 ns
2    ``clknet_2_0_0_clk_core_regs``   2.522 ns        2.247 ns   0.276 ns 0.572 ns
3    ``clknet_2_2_0_clk_core_regs``   2.472 ns        2.227 ns   0.245 ns 0.438 ns
==== ================================ =============== ========== ======== ===========

**ISP ready branch.** ``m_isp_tready`` has an input budget of 4.9 ns, which
leaves 1.767 ns of the period, 1.19 ns after uncertainty and the scan flop's
setup, for the port buffer, the skid buffer's load enable and its fanout.
The registers that the port reaches (the ``m_isp_`` output registers and
``spare_valid``, 20 of them) therefore take their clock through
``GRADE_ISP_STAGES`` (two) ``sg13g2_buf_4`` stages below their own leaf,
nets ``clk_isp_G_S``. They drive the ``m_isp_`` outputs, whose 4.9 ns output
budget leaves about 0.6 ns at the mean arrival, so the branch moves slack
from the outputs to the ready paths.

**Spare entry.** In release 1.1 the skid buffer's spare entry loaded only
when the port did not take a popped word, so ``m_isp_tready`` also reached
its 18 registers. In the grade (``eco/grade150/spare_word.patch``) the spare
entry copies every popped word, and ``spare_valid`` alone marks the copy as
held. A held word is never overwritten, since a pop needs ``spare_valid``
low, so the ports see the same stream.

After release 1.1's repair, the flow removes chains of single-fanout
rebuffer cells that setup repair strings on side paths (38 in series in one
lane path of run r30), then repairs setup again without rebuffering, and
hold.

Transitions
-----------

Sign-off holds every pin to the kit's Liberty limit, 2.507 ns at the slow
corner. A transition that long is a third of the 7.52 ns period, lies at the
edge of the cells' delay tables, and leaves a slow edge open to coupling
noise for most of the cycle. The flow constraints therefore hold every net
to 1.0 ns, about 13% of the period and 40% of the kit's bar, so that placement
and the repair after the clock tree buffer long nets before routing. On the
routed block of run r14, 879 pins were over 1.0 ns at the slow corner and 15
over 2.0 ns.

Power
-----

The grid has Metal1 rails under the cell rows, TopMetal1 straps (4 um wide,
75.6 um pitch, upright) that are also the block's supply pins, and Metal5
straps (3 um, 24 um pitch, across the macros) that reach every macro's
Metal4 supply pins. Nothing is drawn on TopMetal2, which belongs to the
chip. The chip feeds the block where its TopMetal2 straps cross the
TopMetal1 pins (see :doc:`integration`), and the static drop is held
within 3% on VDD and on VSS.
