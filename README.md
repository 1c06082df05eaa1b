# Nampula-DRU

Nampula-DRU is the depth-to-color registration unit of an RGB-D camera SoC.
It converts each rectified depth row to disparity, stores it in four search
lanes, finds for every color pixel the matching depth by fixed-point iteration
along its row, and sends the ISP one depth value per color pixel in raster
order. It is one flat hard macro on IHP SG13G2, clocked by `clk_core` at
133 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros and 32,244
standard cells after routing. The design is one level: there is no hardened
partition inside it.

**Release 1.1 (power recovery) is in progress.** The sources at this
commit hold the planned clock tree, 133 RTL clock gates, 324 spare cells,
the ECO round check and the reproducible hand-off GDS. Their clean
`make signoff` (run r23) has not finished, so nothing of 1.1 is signed off
yet, and the figures below are release 1.0's. Run r21 (`runs/r21_clock_tree.rst`)
took the planned tree alone onto the 1.0 placement: 48.73 mW against
64.86 mW for the `workload` run, against the 1.1 target of 48.0 mW.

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

![Routed block, run r19](doc/images/routed.png)

The picture shows the routed block of run r19 (`make picture`): four lanes
in a 2 x 2 array on the west, each with bank 0 above and bank 1 below its
logic channel, the write bus repeaters in the 120 um channel between the
lane columns, the depth converter, configuration and row writer along the
north edge, and the output stage in the east strip.

## Targets and results

Every figure comes from run r19 (commit `8d81e16`, variant `eco2`) unless
the last column names another run. `runs/runs.csv` lists every run, and
`runs/*.rst` records each run that decided something.

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk_core` 7.52 ns at the slow corner, 5% OCV, 225 ps setup uncertainty | met in both modes at all three corners; worst +0.053 ns in func at the slow corner (`u_output.merge_lane[1]` to `merge_lane[0]`) | r19 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at all three corners, worst +0.052 ns | r19 |
| scan shift 25 MHz | met (setup and hold in the scan mode) | r19 |
| port budgets (3.0, 3.4, 4.9 ns), `sg13g2_buf_4` drivers, 20 fF loads | sign-off's sdc, constrained, exceptions and port skew checks pass; port skew 0.242 ns of 0.5 in func at the slow corner | r19 |
| full scan and clock gating | 5,151 flops, all `sg13g2_sdfrbp_1`, in 8 chains of 643 and 644 that flush clean in the routed netlist; 11 clock gates | r19 |
| outline 1.5:1, starting utilization 53% | die 1,695.84 x 1,130.22 um (1.5005, 1,916,672 um2), 53% at the floorplan, 65.24% routed without fill | r01, r19 |
| pin edges (depth north, color and ISP east) | floorplan check passes | r19 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check and sign-off's routing, DRC and LVS checks pass | r19 |
| static IR drop within 3% per rail | 0.137% on VSS and 0.088% on VDD, fed at the TopMetal2 strap crossings of `doc/integration.rst` | r19 |
| `workload` power at the typical corner | 64.86 mW | r19 |
| slew, capacitance and fanout within Liberty's limits | met; worst slew 0.479 ns on a row bank's `A_ADDR` (limit 0.595), worst capacitance 51.6 fF on a row bank's `A_DOUT` (limit 64) | r19 |
| clock slew within 150 ps | 68 ps | r19 |
| throughput, at most 3,030 cycles per 1,000 pixels | 2,999.4 | bench `workload` |
| recurrence second cycle, worst routed slack per lane at the slow corner | 1.144, 1.398, 1.634, 1.100 ns to `A_ADDR` (lanes 0 to 3); 1.070, 0.858, 0.924, 0.676 ns in the first cycle | r19 |
| about 31,000 cells | 23,517 synthesized without ABC buffers, 32,244 placed and routed (sign-off's count) | r13, r19 |
| coverage 90% of lines and branches | 100% of lines, 99.0% of branches | r19 |
| mutants | 30 of 30 and 18 of 20 (bars 26 and 14) | sign-off draw |
| DRC and LVS, no waiver | clean (DRC 2,955 s of the run) | r19 |

With `LANES` at its maximum of 4 the synthesized count stays under the
planned 31,000, and nothing was added to reach it
(`runs/r01_first_synthesis.rst`). The RTL is frozen at `6fddaf3`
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

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL at
`LANES` = 4 (frozen), the bench with twelve runs and its coverage and
mutant checks in CI, the constraints by mode, the flow to GDS with its
scan, clock tree, routing and fill, the ECO stage, `make signoff`, the
hand-off views (`make handoff`: GDS, LEF, Liberty at the slow, typical and
fast corners each from its own session, netlist, SPEF for each corner, SDC
for each mode, with their consistency check), the integration notes
(`doc/integration.rst`) with their tables from the release run, and the
project's own checks: the scan shift through every chain of the routed
netlist, the four-state reset check, the floorplan and scan check, the
per-lane recurrence slack and the clock arrival report on the routed block.
Each own check was seen to fail on a bad input (a rotated macro, a wrong
layer, a missing database or SPEF, a lane without a path, a Liberty without
a pin or an arc, among others). `signoff/pending` is empty.

Open: nothing in `signoff/pending`. With `LANES` = 4 the recurrence keeps at
least 0.676 ns of the 7.52 ns period (9.0%) at the slow corner, in lane 3's
first cycle (`doc/integration.rst`, "Recurrence margin").

Known weaknesses:

* The ECO's first round passes through a failing state. Its
  `repair_design -max_wire_length 800` splits long output-stage nets with
  `sg13g2_buf_1` repeaters, which sign-off's extraction of that round reads
  at -0.76 ns on about 740 endpoints. The second round resizes them and
  closes timing. Keeping `sg13g2_buf_1` out of the ECO's repeaters has not
  been tried.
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

`make handoff` writes these from the database that sign-off judged
(variant `eco2`) into `build/handoff/`, and `make signoff` builds them as
its last step. `make integration-tables RELEASE_RUN=...` writes the tables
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
| `make ci` | the CI run: the model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, the recurrence report, the four-state reset check and the scan flush |
| `make signoff` | every stage from the sources to GDS, both ECO rounds, the full sign-off run, and the project's own checks and hand-off views on the result; it took 7,548 s on eight cores (r19) |
| `tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `python3 -m unittest discover -s model` | the reference model's own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each from the stage before (variant `base`) |
| `make eco`, `make eco2` | the two ECO rounds on the routed block, each repairing on sign-off's extraction of the one before (variants `eco` and `eco2`) |
| `make handoff` | the hand-off views in `build/handoff/`, with their consistency check |
| `make scan-flush`, `make reset-xcheck` | the scan shift through every chain of a database's netlist, and the four-state reset check of the RTL |
| `make check-floorplan`, `make recurrence` | the floorplan and scan check, and the per-lane slack of the recurrence on the placed block |
| `make recurrence-routed`, `make clock-report` | the per-lane recurrence slack and the clock arrival at the recurrence and port registers, on the routed block with sign-off's SPEF |
| `make spare-table`, `make nearest-spare KIND=nand2 X=400 Y=700` | the spare cell table of `doc/integration.rst` from the placed database (`SPARE_DB` to choose another), and the free spare cells of a kind nearest a point in um (`COUNT` of them) |
| `make picture` | the layout picture above |
| `make power-sources` | the sign-off feed points from the floorplan's grid (`signoff/nampula_dru.power.toml`) |
| `make liberty-arcs`, `make recurrence-table`, `make integration-tables` | with `RELEASE_RUN` set: the Liberty arc table, the recurrence table and the per-run tables of `doc/integration.rst` |

Build results go to `build/`, which is not part of the repository.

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
