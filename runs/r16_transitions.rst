r16: transitions in the flow
============================

Run r14 met the kit's transition limit everywhere except the write bus, but
only just. Read with sign-off's extraction at the slow corner, the routed
block had long edges on many nets:

.. code-block:: text

   limit 0.75 violations 1399
   limit 1.0 violations 879
   limit 1.25 violations 465
   limit 1.5 violations 186
   limit 2.0 violations 15

Cause
-----

The flow constraints set no transition limit, so placement and repair held
nets only to the kit's Liberty limit of 2.507 ns, a third of the 7.52 ns
period. At that bar a net is repaired only once its edge is too slow for the
cell tables, and the write bus reached 2.557 ns after routing.

Fix
---

The flow SDC holds every net to 1.0 ns (``set_max_transition 1.0
[current_design]``). The sign-off SDCs keep the kit's limit. The value is
derived in the specification's "Transitions" section: about 13% of the
period, and 40% of the kit's bar.

Result
------

At the resizer after global placement the limit found 440 slew violations
where r13's flow had found 104, and the resizer inserted 4,006 buffers in
638 nets (r13: 3,777 in 538). Cell area after the clock tree rose from
1,179,143 to 1,184,942 um2 (64% utilization in both). The routed block of development run r16, before any ECO, read
at the slow corner with sign-off's extraction:

.. code-block:: text

   limit 0.75 violations 486
   limit 1.0 violations 152
   limit 1.25 violations 19
   limit 1.5 violations 0
   limit 2.0 violations 0

The worst edges left (1.35 ns) are on the write bus, between a writer
register and its two repeaters, where the routed wire (up to 201 fF) is
heavier than the flow's estimate. Sign-off's slew check passes with no pin
over the kit's limit.
