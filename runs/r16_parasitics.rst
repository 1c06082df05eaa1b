r16: the flow's parasitics against sign-off's extraction
========================================================

Setup in ``func`` at the slow corner was the one timing miss of runs r13 and
r14, and the flow did not see it coming. On r08 the flow's own routed
estimate read -0.118 ns where sign-off read -0.322 ns (r09), and the ECO had
to close the rest in two or three rounds.

Cause
-----

The flow estimated every wire with the kit's one set of layer values
(``setRC.tcl``), for both corners. Sign-off extracts with the kit's OpenRCX
rules and its own via resistances, and its SPEF for the slow corner carries
``*C_UNIT 1.12 PF`` (0.88 at the fast corner), so every wire is 12% heavier
at the slow corner than at the typical one.

``scripts/fit_layer_rc.py`` fits capacitance and resistance per um of each
routing layer, and resistance per via, from a routed DEF and sign-off's
typical SPEF. On r14's routed block (``eco2``) the first fit, over the 6,928
nets whose names matched without escapes, gave:

=========== ================== ================== =======================
Layer       capacitance, typ   resistance         kit ``setRC.tcl``
=========== ================== ================== =======================
Metal2      0.166 fF/um        0.51 ohm/um        0.169 fF/um, 2.54 ohm/um
Metal3      0.157 fF/um        0.43 ohm/um        0.183 fF/um, 1.54 ohm/um
Metal4      0.158 fF/um        0.44 ohm/um        0.166 fF/um, 0.63 ohm/um
Metal5      0.149 fF/um        0.44 ohm/um        0.086 fF/um, 0.68 ohm/um
via         n/a                20.0 ohm           2 ohm
=========== ================== ================== =======================

The script as committed matches escaped names too and fits 15,550 nets. Its
values lie within 5% of these (Metal2 0.161, Metal3 0.159, Metal4 0.151,
Metal5 0.157 fF/um; via 20.0 ohm; mean with vias 2.49 ohm/um for signal
nets). ``flow/scripts/layer_rc.tcl`` holds the first fit, which the runs
below used.

With vias, a routed signal net has about 2.4 ohm per um of wire, close to
the kit's single value (2.07), while its capacitance per um at the slow
corner is 0.175 fF/um (kit: 0.173).

Fix
---

``flow/scripts/layer_rc.tcl`` replaces the kit's values in every stage
(``LAYER_PARASITICS_FILE``, and in the hooks that run after the detailed
placement step, which sources the kit's file again). It sets the fitted
values for each corner, scaled by 1.12 at the slow corner and 0.88 at the
fast one as sign-off does, and the fitted via resistances.

On r14's routed database, placement estimates against sign-off's extraction
(timing in the ``func`` SDC with propagated clocks, worst of both corners,
no derate change):

========================================= =========== ===========
Parasitics                                setup WNS   hold WNS
========================================= =========== ===========
sign-off's SPEF                           -0.129 ns   +0.047 ns
kit values, placement estimate            +0.028 ns   -0.081 ns
fitted values, placement estimate         -0.015 ns   -0.101 ns
========================================= =========== ===========

The fitted values bring the estimate 0.04 ns closer to sign-off, and the
rest (0.114 ns) is what a Steiner estimate does not see: detours, coupling
in dense buses and the clock routing. The flow therefore repairs setup to a
margin of 0.1 ns (``SETUP_SLACK_MARGIN``) at placement, after the clock tree
and after global routing, so that the ECO is left with tens of picoseconds.
Hold, where the estimate is pessimistic, keeps its 0.05 ns margin.

What the fit does not cover
---------------------------

On r17's routed base database (commit 39becc5), the placement estimate
with the fitted values gives 298.5 pF of wire at the slow corner and
sign-off's extraction 311.7 pF, 4% more. Single nets spread much wider.
Sign-off's worst path there (lane 1, ``start_dir`` to ``min_hold[7]``)
misses by 0.352 ns, while the estimate gives the same endpoint +0.504 ns.
Along it, ``start_dir``'s output carries 105 fF against 76 fF estimated and
a gate in the seed logic 49 fF against 31 fF, so the data arrives 0.64 ns
later. With thousands of paths within a few tenths of a nanosecond, the
worst extracted path is the one whose nets came out heaviest, and a flow
margin of 0.1 ns does not cover it. The ECO, which repairs on sign-off's
extraction, closes that last part.

The row bank outputs are the other case. Each bank's 48 ``A_DOUT`` nets run
side by side on Metal3 to their read-data registers, and extract at about
0.27 fF/um at the slow corner (``g_lane[3].u_lane/bank0_dout[5]``: 331 um,
91 fF), where the estimate takes 0.175 fF/um. Run r16 left nine pins over
the 64 fF limit and r17 six. The SRAM view that the flow reads now holds the
pins to 42 fF (``make views`` writes it under ``build/views/flow``), which
flagged 20 of them after placement in a trial from r16's placement. The ECO
and the reports keep the 64 fF view.

Note that ``set_max_capacitance`` on the macro pins in the flow SDC has no
effect in OpenROAD: a trial on the placed database found no violator with a
pin limit of 42 fF, and the first violators once the design-wide limit was
set. Sign-off applies the same line in its own SDCs.
