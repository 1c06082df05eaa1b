r16: clock tree structure
=========================

The routed ECO of runs r11 to r14 changed the clock tree after routing. On
r14's clean base it logged:

.. code-block:: text

   [INFO FLW-0931] Split clock net clknet_0_u_config.config_clk (16 loads) over 2 buffers.
   [INFO FLW-0935] Moved 20 registers off trunk nets.

and sign-off read a port skew of 0.484 ns in ``func`` at the slow corner,
against the specification's 0.5 ns, with ``g_lane[2].u_lane/bank0_data[21]``
0.48 ns behind the mean.

Cause
-----

The tree builder clusters sinks in groups of ``CTS_CLUSTER_SIZE`` (8), but
the root net of a small gated tree is not clustered: behind the
configuration's clock gate it drove 16 buffers, and behind the output
stage's record gate 32 before global-route repair. Trunk buffers every
200 um also pick up the odd register that lies near the trunk's path rather
than near a leaf, and such a register hangs on a long trunk wire (run r11
saw the clock slew limit break on one). Every change after the port budgets
were read moved the port registers' arrival with it.

Fix
---

The clock tree stage now does the work (``flow/scripts/post_cts.tcl``),
before the SDC is read again on the built tree and before any repair:

* every clock net over the fanout limit of 8 is split between copies of its
  driving buffer, each placed at the centre of its group of sinks
  (``eco_split_clock_nets``);
* every register that hangs on a trunk net more than 150 um from the trunk's
  buffer moves to the nearest leaf net below that trunk with room
  (``eco_rehang_trunk_sinks``). Where no leaf with room is within reach, the
  register gets a leaf buffer of its own on the trunk (added after run r17,
  which left three such registers, one of them at 145 ps clock slew against
  150).

The ECO still calls both procedures, and now finds nothing to do.

Result
------

================================== ============ ============ ============
Item                               r14          r16 (dev)    r17 (clean)
================================== ============ ============ ============
clock nets split, tree stage       none         2 (4 bufs)   2 (4 bufs)
registers moved, tree stage        none         19           14
clock nets split, ECO              1            n/a          0
registers moved, ECO               20           n/a          0 (3 left)
port skew, func, slow              0.484 ns     0.313 ns     0.288 ns
clock slew, typ                    115 ps       71 ps        145 ps
================================== ============ ============ ============

The r16 and r17 figures are sign-off's checks on the routed base database,
before the ECO. The port registers' spread fell with the tree built whole
before the port budgets were read. The 145 ps of r17 is the register
``u_config.conv_num[2]``, one of the three that found no leaf with room.
