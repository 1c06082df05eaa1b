Nampula-DRU design review
=========================

The plan was reviewed before design work by reading it against the
requirements and the kit's views. The reviewers worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan later added the cases R2-1 to R2-4. Each row gives the failing case,
its severity, the fix now in the specification, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An output converter of L stages with only the two-entry skid buffer
       behind it keeps at most two words in flight, so it delivers 2 words
       every L + 3 cycles, about 6,000 cycles for 1,000 pixels.
     - serious
     - Output FIFO of at least L + 3 words ahead of the skid buffer, with
       credits. The writer FIFO is sized by the same rule, and each lane has
       a result FIFO of four.
     - ``workload`` (``cycles_per_kpixel`` against 3,030)
   * - DR-2
     - The results of the minimum and maximum seeds of pixel n are
       overwritten by the seeds of pixel n + 1 before the winner is taken.
       Row W = 16, minimum 0, maximum 2400, D = [800, 80, 400, 1600, 800,
       400, 2400, 160, 400, 800, 400, 160, 160, 80, 2400, 80]: lane 0, x = 0
       gives 80 where the algorithm gives 400.
     - serious
     - The minimum and maximum results of pixel n are folded into one held
       register in slot 1.
     - ``directions``, model unit check
   * - DR-3
     - Shift direction 1 rounded the disparity, not the position: x = 100,
       d = 40 gave 97 where the column minus the disparity, rounded half up,
       is 98.
     - serious
     - p = clamp((16x + s * d + 8) >> 4) with an arithmetic shift, for seed
       starts and iterations.
     - ``directions``, model unit check
   * - DR-4
     - The rounding carry escaped saturation: K = 8,191 and z = 2 gave 4,096,
       which wrapped to 0. K = 589,823 and d = 9 wrapped the output to 0.
     - serious
     - Saturation is decided on the rounded quotient.
     - ``converters``, model unit check
   * - DR-5
     - Row and line pairing across frames: back-to-back depth frames with a row
       waiting, ``color_frame`` and ``color_line`` in one cycle, a line pulse
       lost in reset and more depth rows than lines each deadlocked the input
       or shifted every later row.
     - serious
     - Bank states with descriptor and frame tag, rows searched in write
       order, the pairing states, the same-cycle rule, dropping of unrequested
       rows and rows of zeros for unserved requests.
     - ``frames``, ``reset_traffic``
   * - DR-6
     - With row width 1, 2 or 3, lanes 2 and 3 own no column and never read
       row 0, so its bank is never freed and the input hangs at row 2.
     - serious
     - A lane with no column in a row reports it done at once. The merge skips
       it.
     - ``widths``
   * - DR-7
     - Both macros of a lane read in every cycle would collide with the writes
       of the next row. Writes that yield to reads cost about 4,000 cycles
       for 1,000 pixels.
     - serious
     - Each macro has its own enable, and its address mux picks the search or
       the writer's address by the bank's role.
     - ``workload``, recurrence slack report
   * - DR-8
     - A row marked stored before its last write left the second hop meets the
       first read on narrow rows. A frame-start word was converted with the
       old K. A bank freed while its row's results wait behind a stalled ISP
       loses the row's descriptor.
     - serious
     - Stored only after the second hop, the frame start pixel takes the new
       set, and the output stage keeps its own row records.
     - ``widths``, ``config``, ``backpressure``
   * - DR-9
     - A lane array of 2 x 596.48 + 60 um in 1,260 um left 7 um for halos.
     - minor
     - Width derived as 2 x 596.48 + 60 + 2 x 20 = 1,293 um.
     - floorplan check in CI
   * - DR-10
     - The minimum and maximum seeds were said to hold their next address for
       one cycle, but slots 2 to 5 and 4 to 7 need two.
     - minor
     - Each seed keeps its next address in its own register for up to two
       cycles.
     - ``directions``, ``workload`` (a wrong hold reads a wrong address)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Depth frame 0 has four more rows than color frame 0 has lines. With a
       one-bit frame sequence the last two extra rows are stored after
       ``color_frame`` 1, are never freed, stall the depth stream for all of
       frame 1, and are sent as the first lines of frame 2.
     - serious
     - Two-bit frame tags. A row of an older frame than the head request is
       freed whenever it is stored, not only at ``color_frame``.
     - ``frames``, model unit check
   * - R2-2
     - Reset ends between the start of depth frame N and its ``color_frame``.
       Counting frames from reset pairs depth frame N + 1 with color frame N
       for ever. A ``color_frame`` lost in reset gives the opposite offset.
     - serious
     - Pairing after reset in three steps (a ``color_frame`` with no request
       outstanding, then the next depth frame start, then the next
       ``color_frame``). A depth frame start must precede its
       ``color_frame``.
     - ``reset_traffic``, model unit check
   * - R2-3
     - The ISP stalls near the end of a frame, row 479 waits at the depth port
       behind full banks, and ``color_frame`` arrives. Answering the request
       for row 479 with zeros throws away valid depth.
     - serious
     - Requests of the older frame keep their own slot across
       ``color_frame``. They get zeros only once the next depth frame has
       started, or when the block re-pairs.
     - ``frames``, model unit check
   * - R2-4
     - Frame 0 is 640 wide and lacks its last depth row, and frame 1 sets the
       width to 320 before ``color_frame`` 1. The row of zeros for frame 0
       came out 320 pixels wide.
     - serious
     - Each request slot keeps the width of its own depth frame for rows of
       zeros, and the interface says which width applies when the depth frame
       never started.
     - ``frames``, model unit check

Review of the pairing rules
---------------------------

The pairing rules that answered the second review changed the architecture,
so they were reviewed again in the same way, from the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Pairing start taken at cycle 20 and ``color_frame`` at cycle 30: row
       control learned of the pairing start only when the writer began its
       row (cycle 36 or later), dropped the pulse, and stayed one frame off
       for good.
     - serious
     - ``dru_config`` reports the pairing start to row control within two
       cycles; the port window is 4 cycles.
     - ``reset_traffic``
   * - R3-2
     - A one-pixel depth frame 1 and a color frame 1 with no line leave a
       bank of tag 0 under a head of tag 2, a comparison the plan left open.
     - serious
     - A tag one or two below the head is older. A bank is occupied only while
       writing or stored.
     - ``frames``
   * - R3-3
     - Whether a request whose row was dispatched but not yet taken by a
       stalled ISP counts as outstanding changed the re-pairing outcome.
     - serious
     - Outstanding ends when the row is sent to the output stage. The
       interface gives a sufficient rule for no re-pair, and the 2,047 limit
       as a formula.
     - ``backpressure``
   * - R3-4
     - After a re-pair, the width of the remaining rows of zeros had three
       readings.
     - serious
     - The width of every outstanding request is fixed at the re-pair.
     - ``repairing``
   * - R3-5
     - A lost ``color_frame`` lets depth lead by two frames, and no trigger
       saw it, so pairing stayed one frame early.
     - serious
     - Re-pair when a frame start is taken while depth already leads by one
       frame. A ``color_frame`` lost while the block holds the depth stream
       is not seen, since the frame start after it is taken only after the
       next ``color_frame``. Each color frame then pairs with the depth frame
       before its own until a reset or another re-pair.
     - ``repairing``
   * - R3-6
     - A row begun in ``RUN`` and still stored at a re-pair kept its tag and
       could serve the new color frame 0.
     - serious
     - Every occupied bank takes its drop flag at a re-pair, and every row
       begun up to the marked pairing start is dropped.
     - ``repairing``
   * - R3-7
     - A searching bank counted as occupied delays the next row by a period,
       3,037 cycles for 1,000 pixels at width 320.
     - minor
     - Occupied means writing or stored.
     - ``workload``
   * - R3-8
     - The writer FIFO credit loop has 18 cycles, so 17 words drop
       ``s_depth_tready`` one cycle in 18.
     - minor
     - FIFOs sized by their credit loops (18 and 22 words).
     - ``workload``
   * - R3-9
     - Re-pairs with nothing outstanding, and a line in the same cycle as a
       re-pairing ``color_frame``, were not covered. The shift example gave
       102 for 103.
     - minor
     - A re-pairing ``color_frame`` never counts for step 1, and its line is
       ignored. Example corrected.
     - ``repairing``, model unit check

Review of the power recovery
----------------------------

Release 1.1 recovers power from the signed-off 1.0 block without changing
its function, and adds spare cells for metal-only changes. Its plan was
read once more against the requirements, the RTL, the kit's views and run
r19, and the reading of the 1.0 release added R4-6 to R4-9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Gating the row banks recovers nothing. Each bank is enabled only in a
       cycle that reads or writes it, and the macro's typical Liberty
       charges nothing on a clock edge with every enable low.
     - serious
     - Bank power is carried as fixed. The integration notes quote the
       Liberty's power groups and compare an estimate from read and write
       counts with sign-off's figure, which weights the enable states as if
       the enables were independent and so counts about half the banks'
       power.
     - ``make bank-power`` (integration notes), release record
   * - R4-2
     - Lane 3's first cycle keeps 0.676 ns. A gate on ``A_CLK`` or on the
       read-data registers, or a slow leaf on the macro clock, takes the
       0.176 ns above the 0.5 ns floor.
     - serious
     - Macro clocks and read-data registers stay on the ungated tree.
     - ``make clock-tree`` after the tree stage and ``recurrence-routed``,
       runs r21 to r25
   * - R4-3
     - A synthesis-inferred gate, or a test enable tied low, stops shift for
       its flops while equivalence with ``scan_en`` at 0 still passes. A
       gate closed during reset leaves its registers uncleared.
     - serious
     - Only ``dru_clock_gate`` instances in the RTL, test enable on
       ``scan_en``, open while ``rst_n`` is asserted.
     - routed scan flush of all eight chains and sign-off's gatesim, runs r23 to r25
   * - R4-4
     - Gating what is idle most of the time picks the depth input and ISP
       output registers. A gated branch 0.27 to 0.33 ns off the mean breaks
       port skew and the fast-corner hold.
     - serious
     - Registers on port paths stay ungated.
     - port arrivals by ``make clock-tree`` after the tree stage, sign-off's
       clocks check, runs r22 to r25
   * - R4-5
     - Dont-touch spare flops stop the tree builder, spares placed before
       stitching join the chains, and 1% of all instances with fill is four
       times the intended set.
     - serious
     - Spares made after stitching, dont-touch on gates only, flops free with
       their clock tied, about 320 cells.
     - floorplan and scan check, scan flush, sign-off's structure check,
       spare cases in ``scripts/test_checks.sh``
   * - R4-6
     - The clock tree is the stock setting: 1,279 ``sg13g2_buf_16``,
       26.98 mW of 64.86.
     - serious
     - Buffers by level derived in the specification (Clocking).
     - run r21 record, sign-off's power check
   * - R4-7
     - A hold delay cell (``hold5774``, 0.667 ns) sat after lane 3's address
       mux, so the recurrence paid for the write path's hold.
     - minor
     - Hold repair keeps off the whole segment from the mux to ``A_ADDR``.
     - ``check_address_hold.tcl`` after the tree stage, recurrence stage
       table, run r20
   * - R4-8
     - The ECO's first round added ``sg13g2_buf_1`` repeaters that read
       -0.76 ns on about 740 endpoints on sign-off's extraction.
     - minor
     - New nets are estimated from the placement, old nets keep their
       extraction, and a round fails when its result is worse than its input.
     - ``eco-check`` in every ECO round, run r20
   * - R4-9
     - The release record's GDS checksum could not be reproduced, since the
       header holds the write time.
     - minor
     - The hand-off GDS is written without header dates. Run r24 rebuilt
       every view on another machine and matched all but the SPEFs, whose
       copies keep the extraction's ``*DATE`` line; the copies now have an
       empty date.
     - ``check_handoff.py`` (header dates of the GDS and the SPEFs), the
       view checksums of runs r24 and r25, release record

Review of the depth ECO
-----------------------

Release 1.2 makes a depth of 0xFFFF invalid by a metal-only change of
release 1.1's layout, built from its spare cells. The plan of the change was
read against the requirements, release 1.1's routed netlist and run r25,
which added R5-1 to R5-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The RTL change "zero also for all ones" may not match the gate patch
       register by register, since synthesis can leave the zero test off
       inputs where the divisor path already gives the same value. A change
       of the shared module without a parameter also makes the output
       converter treat disparity 4,095 as zero.
     - serious
     - ``ONES_INVALID`` is set only on the depth converter. A trace of the
       1.1 netlist found the zero test on 24 of the 44 stage-0 registers,
       off dividend bit 8, divisor bits 15:1 and remainder bit 13. The RTL
       keeps bit 8's sum and the gate patch clears remainder bit 13 with a
       second MUX2, since a remainder of 2^13 would give a nonzero quotient
       for K above 16,744,448.
     - sign-off's equiv and rtl of the ECO configuration in runs r27 and
       r28, and its equiv of the unrouted patch before routing (run r26);
       ``converters`` and ``directions`` cases at K = 16,744,449 and
       16,777,215
   * - R5-2
     - The all-ones test is at least 15 two-input cells and a merge, more
       than one group holds, with the groups 556 um apart and 16 new loads
       on ``den_q``.
     - serious
     - A plan by cell, group, net length and stage delay before routing.
       On the placement estimate the combinational test fits the period
       (2.12 ns of setup slack through it at the slow corner), so no spare
       flop is used. Its inputs are the free ``Q_N`` pins of ``den_q``.
     - ``make depth-eco-plan``, run r26 record, sign-off's slack in runs
       r27 and r28
   * - R5-3
     - The ECO router moves neighbouring nets and clock trunks, and no
       delay cell may mend a hold miss in a metal-only change.
     - serious
     - Every other net is held as special wiring in a scratch session, and
       only the routed nets' wires are built in the patched database.
       ``nets_rerouted`` must equal their count, and endpoint setup and
       hold are compared with release 1.1 on sign-off's extraction.
     - sign-off's frozen check and ``nets_rerouted`` goal,
       ``make depth-eco-compare``, runs r26 to r28
   * - R5-4
     - The locked bench opens its cases from the root, so the ECO's sign-off
       runs in the patched copy, where the lock check has no lock, and its
       ``--record`` writes the copy's ``runs/signoff.csv``.
     - serious
     - The ECO configuration is named ``nampula_dru_depth_eco``. The copy
       gets the project's pending list and record file, and ``make
       eco-record-back`` brings the ECO's rows back.
     - ``--release`` of the ECO configuration on the release commit,
       ``eco-test-checks``
   * - R5-5
     - The floorplan check fails on every taken spare, reads placement
       databases that a metal-only variant lacks, and the spare table and
       nearest-spare list taken spares as free.
     - serious
     - The ECO writes the taken spares. The checks hold free spares to the
       tie and dont-touch rules, let taken ones go, and read the ECO's final
       database.
     - ``make check-floorplan-eco``, spare table, ``scripts/test_checks.sh``
       cases with a taken list

Review of the 150 MHz grade
---------------------------

Release 1.3 is a faster speed grade of release 1.2, laid out afresh in
release 1.1's outline with release 1.1's pins. Its plan was read against the
requirements, release 1.1's flow and the clean run r28, which added R6-1 to
R6-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Release 1.1's pins were placed by ``place_pins`` in regions derived
       from the macros, so a new netlist or macro placement would move them,
       and the grade would no longer fit release 1.1's slot.
     - serious
     - ``scripts/write_pins.tcl`` writes every pin shape of release 1.1's
       database to ``flow/grade150_pins.txt``, and the grade's floorplan
       places them from that file, fixed, without ``place_pins``. The
       floorplan's pins and the hand-off abstract are compared with the file
       and with release 1.1's abstract.
     - ``make grade-check-pins``, ``make grade-check-lef``,
       ``scripts/test_checks.sh`` pin cases
   * - R6-2
     - ``make signoff`` writes ``build/eco/tree`` while release 1.1 builds,
       and the ECO's bad-input cases rewrite it three times, once with the
       fault patch in. A grade built in that copy would lose its results.
     - serious
     - The grade has its own copy, ``build/grade150/tree``, written once by
       ``make grade-copy`` at the start of a build. Its ``build/`` is a link
       to ``build/grade150/work``, which holds the flow results and
       sign-off's output, and no other target writes there. The grade's own
       bad-input case for the copy writes a copy of its own.
     - ``make grade-test-checks``, the ``make signoff`` order
   * - R6-3
     - A change to release 1.1's RTL or build scripts for the grade would
       change releases 1.1 and 1.2 without a run that shows it.
     - serious
     - The grade's RTL change is ``eco/grade150/spare_word.patch``, applied
       in its copy after the depth patch, and its flow steps are its own
       files (``flow/grade150_config.mk``, ``flow/scripts/grade150_*.tcl``).
       In the same run, the ECO's start checksum shows release 1.1's GDS
       unchanged and release 1.2's hand-off views are compared with run
       r28's checksums.
     - ``eco/start.sha256``, ``make release-1.2-views`` (both passed in run
       r33)
   * - R6-4
     - The final run builds three configurations, which on one thread pool
       would take well over the time of a session.
     - moderate
     - ``make signoff`` builds the grade beside release 1.1 on
       ``GRADE_CORES`` (6) threads while release 1.1 takes ``NUM_CORES``
       (8), and runs the grade's checks after those of releases 1.1 and
       1.2, whose views some of them read.
     - ``make signoff``, run r33 (341 min at 8 and 6 threads; the three
       DRC runs took about an hour each)
   * - R6-5
     - At 150 MHz release 1.2's power scales to 52.79 mW against the
       grade's 54.0 mW, so the bank branches, the heavier repair and any
       added stage have 1.2 mW between them.
     - serious
     - Each variant is estimated after the tree with release 1.2's workload
       at the grade's clock and the banks counted by their cycles, with the
       estimate's own bias measured on release 1.2's routed block, and must
       keep 53.0 mW before routing. Sign-off's figure with the banks by
       their cycles must keep 54.0 mW.
     - ``make grade-power-estimate`` (run r30), ``make grade-bank-power``
