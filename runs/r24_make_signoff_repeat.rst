r24: clean make signoff of release 1.1, repeated on another machine
==================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from a fresh clone
of commit ``933e30f`` (r23's sources with the two corrected own checks and
the records) with an empty ``build/`` and ``HOME``, on a machine other than
run r23's, in 1 h 21 min with nothing else running for most of it. The
flow's inputs are those of r23 (``d439cb3``): the commits between them
changed records, the floorplan check, the clock report, the Liberty arc
table script and the bad-input cases, none of which the flow reads.

.. code-block:: text

   ECO CHECK .../base/6_final.odb setup WNS 0.071 ns (0 failing), hold WNS 0.001 ns (0 failing)
   ECO CHECK .../eco/6_final.odb setup WNS 0.183 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input
   ECO CHECK .../eco2/6_final.odb setup WNS 0.196 ns (0 failing), hold WNS 0.038 ns (0 failing)
   ECO CHECK PASS: the result is no worse than its input
   PASS  power        3 of 3 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nampula_dru: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS sign-off
   PASS scan shift through every chain
   PASS four-state reset check
   PASS floorplan and scan targets
   PASS routed recurrence slack
   PASS clock arrival at the recurrence and port registers
   PASS hand-off views
   PASS own checks on bad inputs, routed cases included
   SIGN-OFF RUN: every step passed (2027 s)

What repeated
-------------

* Every ECO check line above is r23's to the last digit.
* ``--record`` wrote ``runs/signoff.csv`` with the same content as r23's
  (``git diff`` empty): setup +0.208981 ns, hold +0.038305 ns, power
  36.3044 mW, 22,478 synthesized cells, 1,722,830 um of wire.
* The hand-off GDS, LEF, netlist, the three Liberty views and the two SDCs
  have the SHA-256 that ``runs/release_1.1.rst`` gives for r23.

What did not repeat
-------------------

The three hand-off SPEFs. They were byte copies of sign-off's extraction,
whose header holds the time of writing (``*DATE "00:05:46 Thursday
December 24, 2026"``), so their checksums differ from r23's. Commit
``cb5088a`` copies them with an empty ``*DATE`` line
(``scripts/handoff_spef.py``), and ``check_handoff.py`` now requires the
empty date; run r25 gives the views of the release.

Row bank power
--------------

The row bank estimate on r24's activity and per-instance power
(``scripts/bank_power.py`` of commit ``a4cdb3a``) now also weighs the
Liberty energies as if the three enables were independent. That model
gives 1.3866 mW of internal power a bank; sign-off gives 1.3864 mW. The
per-cycle estimate is 2.6987 mW a bank, 21.59 mW for the eight, and
the block 46.80 mW in place of sign-off's 36.30 mW (integration notes,
"Row bank power").

As a side reading, not committed: OpenSTA alone, on a netlist of one
macro whose enables came from ports with set duties (0.5208, 0.0401,
0.4807) and activity 0, charged the ``A_CLK`` groups 1.364 mW beyond the
figure with every duty at 0, which is the product weighting (1.3636 mW);
with ``A_MEN`` and ``A_REN`` at duty 1 it charged 5.030 mW, a full read
energy on every edge.
