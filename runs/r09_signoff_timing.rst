r09: sign-off timing on the routed database of r08
==================================================

The final stage of r08 (``make final``, fill cells without decaps, GDS) ran
from ``5_route.odb`` at commit ``10b2150``. Sign-off's timing group then
ran on ``6_final.odb`` with its own extraction, one session for each mode and
corner (``signoff run signoff/nampula_dru.toml --only timing``). No other
sign-off group was run on this database.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   5 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        32 of 39 items passed
   FAIL  clocks       8 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   fail setup/func/slow_1p08V_125C: -0.32225 ns, g_lane[1].u_lane/start_dir to g_lane[1].u_lane/min_hold[9]; 28 of 10783 endpoints miss, by 4.11 ns in all
   fail hold/func/fast_1p32V_m40C: -0.045108 ns, g_lane[3].u_lane/min_hold[9] to g_lane[3].u_lane/u_bank1.u_macro/A_ADDR[7]; 16 of 10782 endpoints miss, by 0.1811 ns in all
   fail capacitance/func/slow_1p08V_125C: 39 pins over; worst u_row_writer.wr_addr[4]/Q 512.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 75 pins over; worst g_lane[0].u_lane/write_addr[4]/D 3.263 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: clkbuf_0_u_config.config_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 186.63 ps (at most 150), u_row_writer.desc_mem[4]/CLK; 3 of 5151 pins over

Diagnosis
---------

The flow's own figures for r08 (setup -0.118 ns, fast hold +0.048 ns) rest on
estimated parasitics. With extraction, setup is 0.2 ns worse and the macro
address hold goes negative.

* Setup: the worst endpoints are the lanes' seed start registers
  (``start_dir`` to ``min_hold``), a side branch of the next-address mux,
  not the recurrence itself.
* Hold: the misses are at ``A_ADDR`` of lane 3, launched from the held
  minimum-seed address ``min_hold``. The flow kept every net into
  ``A_ADDR`` dont_touch during hold repair, so the delay could not go there,
  and nothing put it on the ``min_hold`` branch ahead of the mux either.
* Capacitance and slew: the first write hop (``u_row_writer.wr_addr``,
  ``wr_data``) drives all four lanes' second-hop registers across the die
  with 400 to 512 fF. Repair ran on estimated wires and left it unbuffered.
* Clock fanout: the root buffer of the configuration unit's gated clock got
  16 loads, over the kit's limit of 8.

Next run
--------

Repair the write bus after global routing with buffers in the channel
between the lane columns, put hold delay on the ``min_hold`` and
``max_hold`` branches before the next-address mux (never on the shared
segment), limit the gated trees' root fanout to 8, and run the post-route
repair on extracted parasitics.
