# Nampula-DRU

Nampula-DRU is the depth-to-color registration unit of an RGB-D camera SoC.
It converts each rectified depth row to disparity, stores it in four search
lanes, finds for every color pixel the matching depth by fixed-point iteration
along its row, and sends the ISP one depth value per color pixel in raster
order. It is one flat hard macro on IHP SG13G2, clocked by `clk_core` at
133 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros and 29,653
standard cells after routing, 324 spare cells among them. The design is one
level: there is no hardened partition inside it.

**Release 1.3 (150 MHz grade).** A faster speed grade of release 1.2:
`clk_core` at 150 MHz (6.667 ns), the same function, release 1.1's outline
and pins, so the chip can take either grade into the same slot, at 2,999.4
cycles per 1,000 pixels, 50.0 Mpixel/s. It is a new layout with its own
placement, clock tree and routing. `make signoff` from a clean clone of
commit `c66bc2c`, with an empty `build/` and `HOME`, built the grade on six
threads beside release 1.1 on eight, made the release 1.2 change, and gave
SIGNOFF PASS for `nampula_dru`, `nampula_dru_depth_eco` and
`nampula_dru_150` in both modes at all three corners, with every project
check of the three passing (run r33, 5 h 41 min, of which DRC took about an hour a
release). The grade keeps setup
+0.056 ns and hold +0.050 ns, draws 40.01 mW by sign-off and 51.85 mW with
the row banks counted by their cycles (target 54.0), keeps 0.239 ns or more
in both recurrence cycles of every lane, and its abstract is release 1.1's
file byte for byte. Release 1.2's hand-off views came out with run r28's
checksums in the same run. The grade's `signoff run --release` on r33's
database gave SIGNOFF PASS (30 checks, record and goals among them).
CI passed on `2eb9675`, the commit with these records, in 1,506 s.
`runs/release_1.3.rst` records the release,
`runs/r33_make_signoff.rst` the run, `runs/r29_grade_reading.rst` the
reading of release 1.1 at 6.667 ns, `runs/r30_grade_tree.rst` the three tree
variants, and `runs/r31_grade_route.rst` the development run.

How the grade is kept: release 1.1's RTL and build scripts stay as they are.
`make grade-copy` writes the tree to `build/grade150/tree`, applies
`eco/depth_invalid.patch` and the grade's own `eco/grade150/spare_word.patch`,
and links the copy's `build/` to `build/grade150/work`, where the flow's
results and sign-off's output live. The grade's inputs are `design_150.json`,
`constraints/nampula_dru_150.*.sdc`, `flow/grade150_config.mk` (release 1.1's
settings with the grade's pins, chain hook and tree hooks),
`flow/grade150_pins.txt` and `signoff/nampula_dru_150.toml`.

![Routed 150 MHz grade, run r33](doc/images/routed_150.png)

The grade's layout (run r33, `make grade-picture`) keeps release 1.1's
floorplan: the same macro places, lane channels and strips, with the pins fixed from the pin file.

**Release 1.2 (depth ECO).** A depth of 0xFFFF now converts to disparity 0,
as a depth of 0 does, so the search no longer takes a pixel beyond the
receiver's range for a far surface. The change is metal-only on release
1.1's layout: 17 spare cells, 46 rerouted nets, and no cell added, removed,
moved or resized. `make signoff` from a clean clone of commit `b28eab5`,
with an empty `build/` and `HOME`, rebuilt release 1.1, made the change on
it, and gave SIGNOFF PASS for both configurations in both modes at all
three corners (run r28, 2 h 18 min on eight cores): `nampula_dru` (the 1.1
base) and `nampula_dru_depth_eco` (the change, with sign-off's frozen check
keeping the base layers, pins, pin order, outline, ports, clock tree and top
metals of release 1.1, and the goal of exactly 46 rerouted nets). Every
project check passed for both in the same run. The ECO configuration's
`signoff run --release` on r28's database at `81c0abd` gave SIGNOFF PASS
(31 checks pass, record, goals and faults among them), and CI passed on
`81c0abd` in 801 s. `runs/release_1.2.rst` records the release,
`runs/r26_depth_eco.rst` how the change was made, and
`runs/r27_make_signoff.rst` the clean run before r28, which failed one
routed bad-input case of release 1.1 on a make variable that the ECO had
reused.

How release 1.2 is kept: release 1.1's RTL, model, bench, cases and scripts
stay as they are, so `make` still builds release 1.1's database (variant
`eco2`). `eco/depth_invalid.patch` holds the RTL, model and case generator
changes, and `make eco-copy` applies it to a copy of the tree in
`build/eco/tree`, where the generator writes the ECO's cases for the locked
bench. `make depth-eco` makes the change on the database (variant
`depth_eco`), and `signoff/nampula_dru_depth_eco.toml` signs it off from the
copy.

**Release 1.1 (power recovery).** `make signoff` from a clean clone of
commit `cb5088a`, with an empty `build/` and `HOME`, gave SIGNOFF PASS for
`nampula_dru` in both modes at all three corners (run r25, eight cores,
1 h 30 min): 28 checks pass, six do not apply, `signoff/pending` is empty,
and the power goal of 48.0 mW is met with sign-off's 36.30 mW for the
`workload` run (64.86 mW in release 1.0). Every project check passed in the
same run: the scan flush of all eight chains, the four-state reset check,
the floorplan and scan check, the routed recurrence slack, the clock
report, the hand-off views with their check and every bad-input case,
routed ones included (`runs/r25_release_make_signoff.rst`). Runs r23 and
r24 built the same block from the same flow inputs and gave the same
figures, and r24, on another machine, the same hand-off views byte for
byte but for the SPEFs' header date, which r25's copies leave empty.
The release is cut from r25's database: `signoff run
signoff/nampula_dru.toml --release` on it gave SIGNOFF PASS (29 checks
pass, the record and goals checks among them), and `runs/release_1.1.rst`
records the release. CI (`.ci/run` on a fresh clone with an empty `HOME`)
passed on `af9e21d`, the commit with these records, in 498 s.

Sign-off's power counts only about half of the row banks' reads and
writes: it weights the banks' per-state energies as if their three enables
were independent, while the memory enable is high exactly when a read or
a write enable is. Counted cycle by cycle, the banks take 21.59 mW rather
than 11.17 and the block 46.80 mW, which also meets the 48.0 mW target
(`doc/integration.rst`, "Row bank power"). Budget 46.80 mW.

What changed from 1.0, without a change of function (the locked bench,
gatesim, `equiv` and `rtl` pass, and the model is unchanged):

* A planned clock tree (`runs/r21_clock_tree.rst`): `sg13g2_buf_4` leaves
  and `sg13g2_buf_8` trunks and roots, derived in the specification, in
  place of the stock `sg13g2_buf_16` everywhere.
* 133 RTL clock gates in place of 11, on the registers that load in few
  cycles (`runs/rtl_freeze.rst`, specification "Clock gating"). The row
  bank clocks, the read-data registers and every port register stay on the
  ungated tree.
* 324 spare cells in 18 groups for metal-only changes
  (`doc/integration.rst`, "Spare cells").
* The ECO round is checked against its input, and the hold repair keeps off
  the address segment after the lane muxes (`runs/r20_eco_round.rst`).
* The hand-off GDS is written without header dates and the SPEFs with an
  empty header date, so every view's checksum repeats on a rebuild
  (runs r24 and r25).

To rebuild release 1.1, run `make synth floorplan place cts grt route final
eco eco2` in this tree, whose release 1.1 sources and flow are those of
`cb5088a`, or check out `978ebe0` (its release commit) and run `make
signoff` there. To rebuild release 1.0, check out `409fe30` (its release
commit, with the sources of run r19 at `8d81e16`) and run `make signoff`
there.

**Release 1.0.** `make signoff` from a clean clone of commit `8d81e16`, with an empty
`build/` and `HOME`, gave SIGNOFF PASS for `nampula_dru` in both modes at
all three corners (run r19, 7,548 s on eight cores): 28 checks pass, six do
not apply, and `signoff/pending` is empty. Every project check passed on the
same database: the scan flush of all eight chains, the four-state reset
check, the floorplan and scan check, the routed per-lane recurrence slack,
the clock report, and the hand-off views with their check. The release is
cut from this database: `signoff run signoff/nampula_dru.toml --release` on
it gave SIGNOFF PASS (29 checks pass, the record check among them), and
`runs/release_1.0.rst` records the release.

![Routed block, run r25](doc/images/routed.png)

The picture shows the routed block of run r25 (`make picture`, the same
bytes as from runs r23 and r24): four lanes
in a 2 x 2 array on the west, each with bank 0 above and bank 1 below its
logic channel, the write bus repeaters in the 120 um channel between the
lane columns, the depth converter, configuration and row writer along the
north edge, and the output stage in the east strip.

## Targets and results

Release 1.3's figures come from run r33 (commit
`c66bc2c`, variant `grade150_eco2`, configuration `nampula_dru_150`), at
its own period of 6.667 ns. Release 1.2's figures come from run r28 (commit `b28eab5`, variant
`depth_eco`, configuration `nampula_dru_depth_eco`), release 1.1's from run
r25 (commit `cb5088a`, variant `eco2`) and release 1.0's from run r19,
unless a cell names another run. Run r28 also rebuilt release 1.1 and
signed it off with r25's figures. `runs/runs.csv` lists every run, and
`runs/*.rst` records each run that decided something.

| Target (the specification's) | Release 1.3 (r33) | Release 1.2 (r28) | Release 1.1 (r25) | Release 1.0 (r19) |
|---| --- |---|---|---|
| `clk_core` 7.52 ns at the slow corner, 5% OCV, 225 ps setup uncertainty | 6.667 ns (the grade's goal): met in both modes at all three corners; worst +0.056 ns in func at the slow corner | met in both modes at all three corners; worst +0.208 ns | met in both modes at all three corners; worst +0.209 ns in func at the slow corner | +0.053 ns |
| hold at the fast corner, 50 ps uncertainty | met in both modes at all three corners, worst +0.050 ns | met in both modes at all three corners, worst +0.041 ns | met in both modes at all three corners, worst +0.038 ns | +0.052 ns |
| scan shift 25 MHz | met; scan setup +1.486 ns | met | met (setup and hold in the scan mode) | met |
| port budgets (3.0, 3.4, 4.9 ns), `sg13g2_buf_4` drivers, 20 fF loads | the same ns; sign-off's checks pass; port skew 0.362 ns | sign-off's checks pass; port skew 0.280 ns | sign-off's sdc, constrained, exceptions and clocks checks pass; port skew 0.281 ns of 0.5 in func at the slow corner | 0.242 ns |
| full scan and clock gating | 5,151 flops in 8 chains of 643 and 644 that flush clean; 133 clock gates | unchanged: 5,151 flops in the same 8 chains, which flush clean; no spare flop taken | 5,151 flops, all `sg13g2_sdfrbp_1`, in 8 chains of 643 and 644 that flush clean in the routed netlist; 133 clock gates | 11 clock gates |
| outline 1.5:1, starting utilization 53% | release 1.1's die; 62.78% routed without fill | unchanged (frozen outline, pins and base layers) | die 1,695.84 x 1,130.22 um (1.5005), unchanged; 62.80% routed without fill | 65.24% |
| pin edges (depth north, color and ISP east) | release 1.1's pins from the pin file; abstract identical to release 1.1's | unchanged (frozen pins and pin order) | floorplan check passes | passes |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check and sign-off's routing, DRC and LVS checks pass | the patch on Metal2 to Metal5; TopMetal1 and TopMetal2 unchanged (frozen) | floorplan check and sign-off's routing, DRC and LVS checks pass | pass |
| static IR drop within 3% per rail | 0.100% at worst | 0.069% and 0.063% | 0.069% on VSS and 0.063% on VDD | 0.137% and 0.088% |
| `workload` power at the typical corner, release 1.1 target at most 48.0 mW | 40.01 mW by sign-off; 51.85 mW with the row banks counted by their cycles (grade target 54.0 mW) | 36.32 mW by sign-off; 46.81 mW with the row banks counted by their cycles | 36.30 mW by sign-off (clock tree 9.62, registers 12.33, row banks 11.17, logic 3.18); 46.80 mW with the row banks counted by their cycles (21.59 mW) | 64.86 mW |
| slew, capacitance and fanout within Liberty's limits | met (sign-off's electrical check) | met; worst slew 0.528 ns, worst capacitance 60.3 fF, as in 1.1 | met; worst slew 0.528 ns on a row bank's `A_ADDR` (limit 0.595), worst capacitance 60.3 fF on a row bank's `A_DOUT` (limit 64) | 0.479 ns, 51.6 fF |
| clock slew within 150 ps | 127 ps | 113 ps | 113 ps | 68 ps |
| throughput, at most 3,030 cycles per 1,000 pixels | 2,999.4 (50.0 Mpixel/s) | 2,999.4 | 2,999.4 | 2,999.4 |
| recurrence second cycle, worst routed slack per lane at the slow corner | to `A_ADDR` 1.123, 1.334, 1.030, 0.973 ns; first cycle 0.579, 0.490, 0.639, 0.463 ns; to the candidates 0.690, 0.909, 0.239, 0.721 ns | 1.613, 1.656, 1.675, 1.640 ns; first cycle 0.756, 0.693, 0.703, 0.775 ns | 1.613, 1.657, 1.675, 1.640 ns to `A_ADDR` (lanes 0 to 3); 0.756, 0.693, 0.703, 0.775 ns in the first cycle | 1.144, 1.398, 1.634, 1.100; first cycle 0.676 at least |
| about 31,000 cells | 22,712 synthesized, 29,781 placed and routed with 324 spare cells | 29,653, the same cells; 17 spares taken | 21,097 synthesized without buffers and ties, 29,653 placed and routed with 324 spare cells (sign-off's count) | 23,517 and 32,244 |
| coverage 90% of lines and branches | 100% of lines, 98.8% of branches | 100% of lines, 98.8% of branches (with the ECO's cases) | 100% of lines, 98.8% of branches | 100%, 99.0% |
| mutants | the same two survivors (93, 94) | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 (bars 26 and 14) | the same |
| DRC and LVS, no waiver | clean | clean | clean (DRC 1,881 s of the run) | clean |

The gating removed the load multiplexers of the gated registers, so the
cell count fell from 23,517 to 21,097 after synthesis. Nothing was added or
removed to reach a size.

With `LANES` at its maximum of 4 the synthesized count stays under the
planned 31,000, and nothing was added to reach it
(`runs/r01_first_synthesis.rst`). The RTL was frozen at `6fddaf3` and has
changed once since, for the clock gating of release 1.1
(`runs/rtl_freeze.rst`).

## How the block was closed

Runs r13 and r14 ended with setup 0.1 ns short and the write bus's first
hop over the capacitance and slew limits. Each class was fixed at its cause
in the flow, so that the ECO now only finishes timing on sign-off's
extraction:

* Write bus (`runs/r16_write_bus.rst`). The router had taken half the bus
  round the east end of the lane array (1,930 um, 399 fF), while the
  resizer's estimate of the same net was 121 fF. The column channel is now
  120 um wide, and the flow gives each of the 58 bits one repeater for each
  lane row in that channel before the resizer runs.
* Transitions (`runs/r16_transitions.rst`). The flow SDC holds every net to
  1.0 ns, derived in the specification's "Transitions" section.
* Parasitics and setup (`runs/r16_parasitics.rst`). The flow's wire values
  are fitted by corner to sign-off's extraction (`scripts/fit_layer_rc.py`),
  setup is repaired to a 0.1 ns margin, and the row bank outputs are held to
  42 fF in the flow's SRAM views, since their dense buses extract heavier
  than any estimate.
* Clock tree (`runs/r16_clock_tree.rst`). The tree stage splits clock nets
  over fanout 8 and moves far registers off trunk nets, so the ECO finds
  nothing to change in the tree.
* The ECO holds `test_mode` at 0 in every round (`runs/r15_eco_func_view.rst`).

Runs r17 and r18 (`runs/r17_make_signoff_clean.rst`,
`runs/r18_make_signoff_clean.rst`) were clean `make signoff` runs on the
way. They met every target but failed on stale pending rows and on feed
points written from the old floorplan.

## What is closed and what is open

Since release 1.3, CI also takes the grade's copy through synthesis, the
floorplan (with the pin check against release 1.1's pin file) and placement,
with the placement checks that release 1.1's base gets, on the grade's flow
SDC. It then runs `signoff run signoff/nampula_dru_150.toml --early` on that
placement (which reads the grade's function and scan SDCs), the floorplan
and scan check, and the scan flush through all 8 chains. The floorplan check
holds the channel between the lane columns to the specification's 120 um
within one site (119.52 to 120.48 um); the base and the grade placements
read 120.16 um in CI on `dc85eb7`. Both checks are seen to fail on bad
inputs in CI: the grade's flow SDC with the `m_isp_tready` pattern misspelt,
and placements of the base and the grade with lanes 1 and 3 moved 10 um west
(110.16 um). The `--early` run is sign-off's own, which the project does not
test on bad inputs. CI (`.ci/run` on a fresh clone with an empty `HOME`,
four threads) passed on `dc85eb7` in 1,289 s, of which the grade's placement
and its checks took 371 s. Not run yet: no `make signoff` has run with this
floorplan check, so the routed databases of the three releases have not been
read by it.

Release 1.3 closed (runs r29 to r33): the reading of release 1.1 at
6.667 ns by class, the grade's copy and inputs, the fixed pins from release
1.1's pin file with their checks on the floorplan and on the abstract, the
bank clock branches derived per lane and the ISP ready branch
(specification, "Clocking of the 150 MHz grade"), the spare-word patch, the
removal of repair's rebuffer chains, the power estimate after the tree with
its bias, the review rows R6-1 to R6-5, the clean `make signoff` of the
three releases with every project check of each (run r33), SIGNOFF PASS of
`nampula_dru_150` with its `--release`, `runs/signoff.csv` renewed by that
run, and CI on the release commit with the grade's design, bench, coverage
and mutant checks in its copy.

Release 1.3, open or weak:

* The grade's worst setup path, `m_isp_tready` into `spare_valid`, keeps
  0.056 ns in run r33 (0.165 ns in the development run r31 at eight
  threads). The ready input's 4.9 ns budget and the outputs' 4.9 ns budget
  leave about 0.4 ns between them, and the ISP branch trades one for the
  other; the `m_isp_` outputs keep 0.214 ns.
* The routed grade does not repeat between thread counts: at six threads
  (r33) the first ECO round's hold repair cost 0.06 ns of setup that it did
  not at eight (r31). Placement and the tree repeat.
* The port skew is 0.362 ns (0.280 ns in release 1.2), within sign-off's
  clock check, because the bank and ISP branches spread the arrivals.
* The tree builder still balances the gated against the free branches with
  delay buffers, and the read-data registers arrive at 2.2 to 2.4 ns.
* Mutants 93 and 94 survive in the grade as in releases 1.1 and 1.2.
* The power estimate after the tree propagates activity into the logic
  whose names differ from release 1.2's netlist, and its bias was measured
  once, on release 1.2's routed block.
* The strict antenna deck of release 1.2 was not run on the grade's GDS.
* Sign-off's DRC took 3,293 s for release 1.1 in r33 against 1,881 s in
  r25, with CI running beside it for part of that time.

Release 1.2 closed: the function change with its review rows R5-1 to R5-5
(`doc/design_review.rst`), the RTL, model and case generator patch in `eco/`
with the ECO's cases in the bench's own runs, the trace of release 1.1's
zero test and the plan of the patch (`runs/r26_depth_eco.rst`), the
metal-only change (`make depth-eco`), its sign-off configuration with the
frozen check and its own goals, and its project checks: the scan flush, the
reset check on the patched RTL, the floorplan and scan check with the taken
spares, the routed recurrence, the clock report, the endpoint comparison
with release 1.1, the patch's timing and wiring report, the mask comparison,
the strict antenna deck, the power with the row banks counted by their
cycles, the hand-off views and their comparison with release 1.1, and their
bad-input cases. CI runs the ECO's design, bench, coverage and mutant checks
in the patched copy.

Release 1.2, open or weak:

* The endpoint comparison counts as the patch's paths both the endpoints
  after the 46 rerouted nets (54) and those after held nets whose
  extraction the new wires changed (10,522 endpoints after 1,573 nets, 162
  of them clock nets). Read strictly, with only the rerouted nets as the
  patch, 1,601 setup and hold checks elsewhere lost slack by coupling:
  setup by up to 0.152 ns (to 3.90 ns) and hold by up to 4.9 ps (to
  0.182 ns). No endpoint without a changed net before it moved.
* Two held nets besides the patch were rerouted, because they blocked a pin
  of the patch (`u_depth_converter.den_q[13]` and `spare_g02_low_3`); a
  third came back on its own wires. No clock net was rerouted.
* The ECO script names two nets of release 1.1's netlist (the zero test
  `_06438_` and remainder bit 13's input). It runs only on a start whose
  hand-off GDS has release 1.1's checksum.
* The RTL of release 1.2 keeps dividend bit 8's sum for a divisor of all
  ones, so that it loads what the gates load; the quotient is 0 either way.
* In the copy, sign-off's lock check has no lock to compare and reports N/A;
  the base configuration's lock check in the project compares every locked
  file (`runs/release_1.2.rst`).

Release 1.1 and earlier, closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, with the rows R4-1 to R4-9 of release 1.1),
the reference model, the full RTL at `LANES` = 4 with its clock gates, the
bench with twelve runs and its coverage and
mutant checks in CI, the constraints by mode, the flow to GDS with its
scan, clock tree, routing and fill, the ECO stage, `make signoff`, the
hand-off views (`make handoff`: GDS, LEF, Liberty at the slow, typical and
fast corners each from its own session, netlist, SPEF for each corner, SDC
for each mode, with their consistency check), the integration notes
(`doc/integration.rst`) with their tables from the release run, and the
project's own checks: the scan shift through every chain of the routed
netlist, the four-state reset check, the floorplan and scan check, the
per-lane recurrence slack and the clock arrival report on the routed block,
the clock tree report after the tree stage (`make clock-tree`), the ECO
round check, the enable activity table, the spare cell table and search,
and the row bank power estimate with the cause of its difference from
sign-off's figure.
Each own check was seen to fail on a bad input (a rotated macro, a narrowed
column channel, a wrong layer, a misspelt SDC port, a missing database or
SPEF, a lane without a path, a Liberty without a pin or an arc, among
others). `signoff/pending` is empty.

Open: nothing in `signoff/pending`. With `LANES` = 4 the recurrence keeps at
least 0.693 ns of the 7.52 ns period (9.2%) at the slow corner, in lane 1's
first cycle (`doc/integration.rst`, "Recurrence margin").

Known weaknesses:

* Sign-off's power figure for the row banks, 11.17 mW, is about half of
  what their read and write cycles take by the Liberty's energies, 21.59 mW
  (`make bank-power`). Sign-off weights each enable state by the product of
  the enables' duties, which reproduces its bank figure to 0.02%; the
  enables are correlated, since the memory enable is the read or write
  enable. The block then takes 46.80 mW, within the 48.0 mW target by
  1.2 mW, and that is the figure to budget (`doc/integration.rst`, "Row
  bank power"). The same weighting may misstate other cells with correlated
  inputs; that was not estimated.
* The gated trees are built mostly of `sg13g2_buf_8`: the tree builder
  gives the branch buffers of each small gated net the root buffer type.
  A root of `sg13g2_buf_4` cut the tree's estimate by about 2 mW on the
  placed block but raised the worst clock slew to 140 ps of the 150 ps
  limit, so it was not taken.
* The clock slew rose from 68 to 113 ps and the port skew from 0.242 to
  0.281 ns with the smaller tree buffers, both within their limits.
* 20 hold buffers sit on recurrence nets ahead of the lane muxes, on short
  side paths that join the recurrence there. None sits on the shared
  segment from the muxes to `A_ADDR`, which the check after the tree stage
  holds (`runs/r20_eco_round.rst`), and every lane keeps over 1.6 ns in the
  second cycle.
* Seven bad-input cases of `scripts/test_checks.sh` need a routed block and
  its sign-off run, so CI does not run them; `make signoff` does.
* Single nets extract up to 40% heavier than the flow's estimate in the
  lanes' dense logic, so sign-off's setup on the routed base is 0.35 ns
  worse than the flow's own figure (`runs/r16_parasitics.rst`). The ECO on
  sign-off's extraction closes that gap.
* Two mutants of the sign-off draw survive
  (`signoff run signoff/nampula_dru.toml --only lock,design,bench,coverage,mutants`,
  which catches 30 of 30 and 18 of 20), and neither is believed to show at
  the ports. Mutant 93 marks lane 1's evaluation context valid in every
  cycle, so seeds of pixels that do not exist are evaluated too. Every seed
  register is reloaded in its first slot of a valid pixel before a result
  uses it. Mutant 94 keeps lane 2's slot counter running while the lane is
  idle, so the lane takes a new row up to four cycles late. The results are
  unchanged and the specification bounds no latency, so only a cycle count
  could see it. The draw with `--seed 2` leaves mutants 9 and 23, lost
  resets of lane registers (`min_value`, `eval_pos`) that are always
  written before they are read. These are readings of the RTL and not
  proofs.

The bench runs a re-pair caused by a late ISP as the last segment of its
`repairing` run. The ISP is held while color frame 1 asks for three rows 64
columns wide. Rows 0 and 1 reach the lanes and the row records, and row 2
finds both banks still searching. 1,200 cycles later, color frame 3 finds
that line still outstanding and re-pairs, although depth frame 2 has
started. Once the ISP resumes, rows 0 and 1 come out with their data, and
the three outstanding lines get rows of zeros 64, 24 and 24 pixels wide, as
the pairing rules of the interface description require. The RTL passes it,
and a copy of row control without the re-pair on older requests fails it.
The same scenario is generated alone as `late_isp_repair`, which is not in
the bench's list, since sign-off allows twelve runs.

## Hand-off views

`make handoff` writes these from release 1.1's database that sign-off
judged (variant `eco2`) into `build/handoff/`, and `make handoff-eco` writes
release 1.2's (variant `depth_eco`) into `build/handoff_depth_eco/`. `make
signoff` builds both. Release 1.2 changes the GDS, netlist, SPEFs and SDCs;
the LEF is the same file, and the Liberty figures agree with 1.1's within
1% (`doc/integration.rst`, "Changes in release 1.2"). `make integration-tables RELEASE_RUN=...` writes the tables
of the integration notes from them and from the sign-off report.

| View | File |
|---|---|
| layout | `nampula_dru.gds` |
| abstract | `nampula_dru.lef` |
| timing models, slow, typical and fast corners | `nampula_dru_slow_1p08V_125C.lib`, `nampula_dru_typ_1p20V_25C.lib`, `nampula_dru_fast_1p32V_m40C.lib` |
| final netlist | `nampula_dru.v` |
| parasitics, one file a corner | `nampula_dru_<corner>.spef` |
| constraints, one file a mode | `nampula_dru.func.sdc`, `nampula_dru.scan.sdc` |

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the CI run: the model checks, sign-off's lock, design, bench, coverage and mutant checks of the three releases, release 1.1's flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, the recurrence report, the four-state reset check, the scan flush and the bad-input cases, then the same placement checks, `--early` run, floorplan and scan check and scan flush on the grade's own placement, with its bad-input cases |
| `make signoff` | every stage from the sources to GDS, both ECO rounds (each checked against its input), the release 1.2 change, the release 1.3 grade built beside release 1.1 (`NUM_CORES` and `GRADE_CORES` threads, 8 and 6 by default), the full sign-off run of the three releases, and the project's own checks, hand-off views and bad-input cases on each; it took 2 h 18 min on eight cores in r28 for releases 1.1 and 1.2 (1 h 30 min for release 1.1 alone in r25) |
| `tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `python3 -m unittest discover -s model` | the reference model's own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each from the stage before (variant `base`) |
| `make eco`, `make eco2` | the two ECO rounds on the routed block, each repairing on sign-off's extraction of the one before (variants `eco` and `eco2`) |
| `make handoff` | the hand-off views in `build/handoff/`, with their consistency check |
| `make scan-flush`, `make reset-xcheck` | the scan shift through every chain of a database's netlist, and the four-state reset check of the RTL |
| `make check-floorplan`, `make recurrence` | the floorplan and scan check, and the per-lane slack of the recurrence on the placed block |
| `make recurrence-routed`, `make clock-report` | the per-lane recurrence slack and the clock arrival at the recurrence and port registers, on the routed block with sign-off's SPEF |
| `make clock-tree` | the tree after the tree stage: cells by type, insertion delay, skew and slew at each corner, the tree's power (`TREE_ACTIVITY` for the gates' rates), port arrivals and the lane recurrence |
| `make enable-activity`, `make bank-power` | the enable table of the specification, measured on the `workload` run; the row bank power estimate beside sign-off's (with `RELEASE_RUN`) |
| `make spare-table`, `make nearest-spare KIND=nand2 X=400 Y=700` | the spare cell table of `doc/integration.rst`, and the free spare cells of a kind nearest a point in um (`COUNT` of them), from release 1.2's routed database and its taken spares (`SPARE_DB` and `SPARE_TAKEN` to choose others) |
| `make eco-copy`, `make eco-synth`, `make eco-function` | the patched copy of the tree in `build/eco/tree` with the ECO's cases, its synthesis, and the ECO configuration's design, bench, coverage and mutant checks in it |
| `make depth-eco` | the release 1.2 change on release 1.1's routed block (variant `depth_eco`): start checksum, spares, plan on the placement estimate, routing of the patch with every other net held, splice, final report and GDS |
| `make eco-signoff` | sign-off of release 1.2 in the copy (`SIGNOFF_ARGS=--record` brings its rows back to `runs/signoff.csv`) |
| `make depth-eco-compare`, `make depth-eco-report`, `make gds-compare`, `make depth-eco-antenna`, `make depth-eco-bank-power`, `make handoff-eco` | release 1.2's endpoint comparison with 1.1, the patch's paths and wires, the mask comparison, the strict antenna deck, the power with the banks counted by their cycles, and the hand-off views in `build/handoff_depth_eco/` |
| `make check-floorplan-eco`, `make scan-flush-eco` | the floorplan and scan check and the scan flush of release 1.2's routed database |
| `make grade-copy` | release 1.3's copy of the tree in `build/grade150/tree`: the depth patch and the grade's own patches applied with no fuzz, the ECO's cases generated, the model checks run, and its `build/` linked to `build/grade150/work` |
| `make grade-build GRADE_CORES=6` | every stage of the grade from its copy (`grade-synth`, `grade-floorplan`, `grade-place`, `grade-cts`, `grade-grt`, `grade-route`, `grade-final`, `grade-eco`, `grade-eco2`, each runnable alone; variants `grade150`, `grade150_eco`, `grade150_eco2`) |
| `make grade-function` | the grade configuration's design, bench, coverage and mutant checks in the copy, as CI runs them |
| `make grade-early`, `make grade-check-floorplan`, `make grade-scan-flush`, `make grade-place-test-checks` | on the grade's placement (after `grade-place`), as CI runs them: `signoff run --early` from the copy, the floorplan and scan check with release 1.1's settings under the grade's, the scan shift through every chain, and the placement and floorplan checks on their bad inputs |
| `make grade-signoff` | sign-off of release 1.3 in the copy (`SIGNOFF_ARGS=--record` brings its rows back to `runs/signoff.csv`) |
| `make grade-power-estimate` | the power estimate after the tree stage at the typical corner, with the row banks counted by their cycles, against 53.0 mW plus the estimate's bias |
| `make grade-handoff`, `make grade-check-lef`, `make grade-check-pins` | the grade's hand-off views in `build/grade150/work/handoff/` with their consistency check and checksums, and its abstract and floorplan pins against release 1.1's |
| `make grade-recurrence`, `make grade-bank-power` | the grade's routed recurrence with each lane's bank clock skew (fails below 0.15 ns), and its power with the banks counted by their cycles (fails above 54.0 mW) |
| `make release-1.2-views`, `make grade-test-checks` | release 1.2's hand-off views against run r28's checksums, and the grade checks on their bad inputs |
| `make picture` | the layout picture above |
| `make power-sources` | the sign-off feed points from the floorplan's grid (`signoff/nampula_dru.power.toml`) |
| `make liberty-arcs`, `make recurrence-table`, `make integration-tables` | with `RELEASE_RUN` set: the Liberty arc table, the recurrence table and the per-run tables of `doc/integration.rst` |

Build results go to `build/`, which is not part of the repository.

### Rebuilding each release

| Release | How to rebuild it |
|---|---|
| 1.3 (150 MHz grade) | `make signoff` in this tree builds it beside releases 1.1 and 1.2 and signs off all three. Alone: `make views grade-copy grade-build grade-signoff`, then `make grade-handoff grade-recurrence grade-bank-power`; `grade-check-lef` and `grade-test-checks` also read release 1.1's and 1.2's builds |
| 1.2 (depth ECO) | `make signoff` in this tree; alone, after release 1.1's build: `make eco-copy eco-synth depth-eco eco-signoff handoff-eco` |
| 1.1 (power recovery) | `make synth floorplan place cts grt route final eco eco2`, then `signoff run signoff/nampula_dru.toml` and `make handoff`; its sources and flow are those of `cb5088a`, and `978ebe0` is its release commit |
| 1.0 | check out `409fe30` (its release commit, with the sources of run r19 at `8d81e16`) and run `make signoff` there |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the self-checking bench, its case generator and the generated cases |
| `model/` | the bit-exact Python reference model |
| `constraints/` | SDC by mode (`func`, `scan`) and the flow's SDC |
| `flow/` | ORFS settings, the floorplan, pin, grid, scan and repair hooks, the ECO and the hand-off scripts |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, sign-off figures and run records |
