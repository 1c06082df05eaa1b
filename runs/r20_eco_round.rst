r20: ECO round one, address segment hold and hand-off GDS
==========================================================

The runs below started from the r19 databases (commit 8d81e16). The first
ECO round was repeated on r19's ``base`` with ``make eco-round ECO_FROM=base
ECO_TO=eco NUM_CORES=4``, and sign-off timing was read on its result with
``signoff run signoff/nampula_dru.toml -D variant=eco --only timing -j 4``.
The clock tree stage was repeated from r19's ``3_place.odb`` with ``make
cts``. No routing, ``eco2`` or full sign-off run followed.

ECO round one
-------------

In r19 the first round's ``repair_design -max_wire_length 800`` timed every
net that it created with no wire at all, since those nets have no extracted
parasitics and the session had no estimate for them:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 113 buffers in 124 nets.

The long-wire repeaters therefore came out as ``sg13g2_buf_1`` (77 of them in
r19's ``eco``, none in ``base``). On sign-off's extraction one drives
170 fF at 1.07 ns slew (``wire6712`` on the path to
``u_output.merge_lane[0]``), while the round's own report read +0.248 ns.

The ECO now estimates every net from the placement and reads sign-off's
SPEF over the estimate, after incremental routing has started (before it,
``estimate_parasitics`` stops with EST-0104). Old nets keep their extracted
parasitics and new nets take the estimate, so the repeaters are sized for
their wire. ``make eco-round`` also runs ``eco-check``, which extracts the
result with sign-off's parasitics check and fails the round when the ECO's
timing of it (flow SDC, slow and fast corners) shows a worse negative slack
or more failing endpoints than its input.

=========================================== ============== ============== ==============
Item                                        base (input)   r19 ``eco``    r20 ``eco``
=========================================== ============== ============== ==============
sign-off setup, func, slow                  -0.362 ns (6)  -0.367 ns (5)  +0.072 ns (0)
sign-off hold, func, fast                   -0.015 ns (12) +0.018 ns (0)  +0.049 ns (0)
ECO timing of sign-off SPEF, setup          -0.362 ns (6)  -0.764 ns (743) +0.063 ns (0)
ECO timing of sign-off SPEF, hold           -0.015 ns (12) +0.018 ns (0)  +0.049 ns (0)
slew violations at the round's end          132            73             0
long-wire repeaters, buf_1/2/4/8            0/9/104/132    77/14/104/132  0/13/117/201
=========================================== ============== ============== ==============

Failing endpoints are in parentheses. The sign-off rows for ``base`` and
r19's ``eco`` come from the timing reports of r19's extractions
(``parasitics_base`` and ``parasitics_eco``), the r20 row from the timing run
above, in which all eight checks passed (``slack 39 of 39 items passed``).

.. code-block:: text

   ECO after slow setup WNS 0.276 ns hold WNS 0.091 ns
   ECO after 0 slew and 0 capacitance violations
   ECO CHECK .../eco/6_final.odb setup WNS 0.063 ns (0 failing), hold WNS 0.049 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input

On r19's first round, against the same input, the check fails:

.. code-block:: text

   ECO CHECK FAIL: the result is worse than its input: setup WNS -0.764 ns against -0.362 ns;
   743 setup endpoints failing against 6

Address segment hold
--------------------

``hold5774`` (``sg13g2_dlygate4sd3_1``) was added by the hold repair after
the clock tree (``post_cts.tcl``). It sat on lane 3's
``u_bank1.addr[1]``, between the mux output ``_2698_`` and the repeater
``wire1353`` that drives ``A_ADDR[1]``. Only the repeater's output net was
held, because ``hold_address_nets`` held the net on the pin alone. The hold
repair now holds every net from A_ADDR back through single-input cells to
the mux output (93 nets for the 64 pins after the clock tree, 105 in the
routed block).

``check_address_hold.tcl`` had matched hold buffers by a name that starts
with ``hold``, which no buffer inside a lane does, so it found none in r19.
It now matches the last part of the name and delay cells, and lists the
hold buffers on the address segments apart.

=============================================== ================ ================
Item, after the clock tree                      r19              r20
=============================================== ================ ================
hold buffers between lane muxes and A_ADDR      12               0
hold buffers on recurrence nets, lanes 0 to 3   5, 13, 11, 3     5, 9, 9, 0
hold buffers inserted                           304              507
worst setup / hold slack                        0.07 / 0.05 ns   0.07 / 0.05 ns
recurrence slack, lanes 0 to 3                  1.366, 1.221,    1.366, 1.165,
                                                1.714, 1.154 ns  1.627, 1.582 ns
delay cell on the worst lane's path             hold5819, lane 3 hold5865, lane 1
=============================================== ================ ================

The recurrence slack comes from ``make recurrence`` with ``DB`` set to each
``4_cts.odb`` (slow corner, placement estimate). The hold repair found the
same 1,199 failing endpoints in both runs.

Hand-off GDS
------------

The flow's GDS holds its write time in the library and structure headers.
The hand-off copy is now written by ``scripts/handoff_gds.py``, which writes
the layout again with KLayout's timestamps off and compares it with
sign-off's GDS through ``LayoutDiff``. Two writes of r19's ``eco2``
``6_final.gds``, one of them from a copy with other header dates, gave the
same SHA-256 (``2dd7518d0679a840``, 43,148,152 bytes). ``check_handoff.py``
now fails on any nonzero header date.

Own checks on bad inputs
------------------------

* ``eco_check.tcl``: r19's first round, shown above, and a baseline better
  than ``base`` (``eco_worse`` in ``scripts/test_checks.sh``).
* ``check_address_hold.tcl``: r19's ``4_cts.odb`` (exit 1, ``SEGMENT 12``),
  and a delay cell put in front of one A_ADDR pin (``address_hold``).
* ``handoff_gds.py --compare``: a copy with one shape removed
  (``FAIL  layer 8/0: 1249 shapes in the source, 1248 in the copy``).
* ``check_handoff.py``: r19's hand-off folder with its stamped GDS
  (``FAIL  GDS header dates all zero, 1 other dates ['2026-12-23 10:50:21']``).

Open
----

With the name match fixed, the check sees 23 hold buffers on recurrence nets
ahead of the address muxes, on the search branch, and lane 1's worst
recurrence path holds ``hold5865``. These nets also carry short side paths
that join the recurrence there, and r19 already had 32 such buffers, which
the old check missed. The check now fails only on the shared segment from
the mux to A_ADDR, which the specification keeps free of delay, and lists
the others by lane; their cost is read in the lane recurrence slack. The
write branch's delay was not inserted explicitly. The segment hold also
cost 203 more hold buffers at the clock tree stage. Global routing, routing,
the ECO rounds and sign-off were not run on the new clock tree database, and
the hand-off rule was not run through ``make handoff``.

The three new cases of ``scripts/test_checks.sh`` (``address_hold``,
``eco_worse``, ``handoff_gds``) were run alone and each check failed as
expected. The rest of that script was not run.
