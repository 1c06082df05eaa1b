# Nampula-DRU

Nampula-DRU is the depth-to-color registration unit of an RGB-D camera SoC.
It converts each rectified depth row to disparity, stores it in four search
lanes, finds for every color pixel the matching depth by fixed-point iteration
along its row, and sends the ISP one depth value per color pixel in raster
order. It is one flat hard macro on IHP SG13G2, clocked by `clk_core` at
133 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros and 32,273
standard cells after routing. The design is one level: there is no hardened
partition inside it.

![Routed block, run r14](doc/images/routed.png)

The picture shows the routed block of run r14 (`make picture`): four lanes
in a 2 x 2 array on the west, each with bank 0 above and bank 1 below its
logic channel, the depth converter, configuration and row writer along the
north edge, and the output stage in the east strip.

**The block is not signed off.** `make signoff` has run from a clean
checkout (run r13, commit `761da7f`) to a sign-off verdict of SIGNOFF FAIL,
and the two-round ECO of the next scripts ran on that clean database (run
r14, commits `4d4ab2e` and `3ce81a3`). On r14 everything outside timing
passes sign-off: bench, coverage, mutants, gate-level simulation,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC and LVS. Setup misses by 0.129 ns and
the write bus's first hop breaks the capacitance and slew limits; both stand
in `signoff/pending` with their figures.

A third ECO round on r14's database, with `test_mode` held at 0 as in the
func mode (run r15, `64350dc`), closes setup at every corner (+0.085 ns at
the slow one) and leaves the write bus as it was. Only sign-off's timing
checks and the project's own checks have run on it, so r14 stays the run of
record, and `make signoff` with this change has not been run from a clean
checkout yet. Each figure below names the run that made it
(`runs/runs.csv` and `runs/*.rst`).

The full sign-off run on r14 (`scripts/signoff.sh` with `--record`, 3,923 s
of it in DRC) ended in SIGNOFF OPEN: 26 checks pass, and slack and
electrical fail only on the items in `signoff/pending`. It wrote
`runs/signoff.csv`, which the `record` check compares from now on. The
project's own checks passed on the same database.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk_core` 7.52 ns at the slow corner, 5% OCV, 225 ps setup uncertainty | **missed** in the run of record: -0.129 ns on 11 endpoints in func at the slow corner, row writer `column[0]` to `word_mem[275]`; met after a third ECO round, +0.085 ns (timing checks only) | r14, r15 |
| hold at the fast corner, 50 ps uncertainty | met in both modes at all three corners, +0.047 ns at the fast one | r14 |
| scan shift 25 MHz | met (setup and hold in the scan mode) | r14 |
| port budgets (3.0, 3.4, 4.9 ns), `sg13g2_buf_4` drivers, 20 fF loads | sign-off's sdc, constrained, exceptions and port skew checks pass | r14 |
| full scan and clock gating | 5,151 flops, all `sg13g2_sdfrbp_1`, in 8 chains of 643 and 644 that flush clean in the routed netlist; 11 clock gates | r14 |
| outline 1.5:1, starting utilization 53% | die 1,695.84 x 1,130.22 um (1.5005), 53% at the floorplan, 65.1% routed without fill | r01, r14 |
| pin edges (depth north, color and ISP east) | floorplan check passes | r14 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check and sign-off's routing, DRC and LVS checks pass | r14 |
| static IR drop within 3% per rail | 0.092% on VSS (1.11 mV) and 0.075% on VDD, fed at the TopMetal2 strap crossings of `doc/integration.rst`; 64.59 mW on the `workload` run at the typical corner | r14 |
| slew, capacitance and fanout within Liberty's limits | **missed**: 7 pins over 300 fF (worst `u_row_writer.wr_data[40]` 399 fF) and 5 over 2.507 ns slew (2.557 ns), all on the write bus's first hop | r14 |
| throughput, at most 3,030 cycles per 1,000 pixels | 2,999.4 | bench `workload` |
| recurrence second cycle, worst routed slack per lane at the slow corner | 0.981, 0.884, 0.758, 1.249 ns (lanes 0 to 3, sign-off's SPEF); 0.836, 1.018, 0.966, 1.265 ns in r13 | r15, r13 |
| about 31,000 cells | 23,517 synthesized without ABC buffers, 32,273 placed and routed (sign-off's count) | r13, r14 |
| coverage 90% of lines and branches | 100% of lines, 99.0% of branches | r14 |
| mutants | 30 of 30 and 18 of 20 (bars 26 and 14) | sign-off draw |

With `LANES` at its maximum of 4 the synthesized count stays under the
planned 31,000, and nothing was added to reach it
(`runs/r01_first_synthesis.rst`). The RTL is frozen at `6fddaf3`
(`runs/rtl_freeze.rst`).

Clock arrival at the slow corner (r13, `make clock-report`, late mean and
spread in ns):

| Registers | Mean | Spread |
|---|---|---|
| lane 0, 1, 2, 3 read-data registers (96 each) | 2.352, 2.246, 2.428, 2.280 | 0.391, 0.333, 0.332, 0.194 |
| lane 0, 1, 2, 3 row bank clock pins (2 each) | 2.266, 2.260, 2.209, 2.412 | 0.037, 0.076, 0.004, 0.000 |
| port registers (84) | 2.229 | 0.718 |
| every register (5,159) | 2.164 | 0.843 |

Sign-off's port skew check, which measures the port registers against their
mean arrival, passes in both modes.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL at
`LANES` = 4 (frozen), the bench with twelve runs and its coverage and
mutant checks in CI, the constraints by mode, the flow to GDS with its
scan, clock tree, routing and fill, the ECO stage, `make signoff`, the
hand-off views (`make handoff`: GDS, LEF, Liberty at the slow, typical and
fast corners each from its own session, netlist, SPEF, SDC, with their
consistency check), and the project's own checks: the scan shift through
every chain of the routed netlist, the four-state reset check, the floorplan
and scan check, the per-lane recurrence slack and the clock arrival report
on the routed block. Each own check was seen to fail on a bad input (a
rotated macro, a wrong layer, a missing database or SPEF, a lane without a
path, a Liberty without a pin, among others).

Open, each in `signoff/pending` for run r14:

* Setup in func at the slow corner, -0.129 ns. Three ECO attempts on
  extracted parasitics (r11 and r12 on the r08 database, r13 and r14 on the
  clean one) left it between -0.030 and -0.129 ns. The cause found in r14 is
  that the ECO repaired in the flow SDC, where the reset bypass through
  `test_mode` is timed, and that path took the second round's effort. With
  `test_mode` held at 0 a third round met it (r15). A full sign-off run and
  `make signoff` from a clean checkout with that change are still to come.
* The write bus's first hop over the capacitance and slew limits (7 pins up
  to 399 fF, 5 lane inputs at 2.557 ns). Every ECO round's `repair_design`
  left the `u_row_writer.wr_data` and `wr_addr` registers' own nets
  unchanged, for a reason not found yet. Buffering that hop in the flow
  before routing is the next attempt.

The hand-off views of the best database (r15) are built by
`make handoff VARIANT=...` and pass their check. The next steps are
in `runs/r14_two_round_eco.rst` and `runs/r15_eco_func_view.rst`, and
short report excerpts of r14 (worst path per mode and corner, IR drop,
clocks, congestion) in `runs/r14_excerpts.txt`.
`make signoff` took 10,771 s from the clean checkout on eight cores (r13).

Known weaknesses of the bench: two mutants of the sign-off draw survive
(`signoff run signoff/nampula_dru.toml --only lock,design,bench,coverage,mutants`,
which catches 30 of 30 and 18 of 20), and neither is believed to show at the
ports. Mutant 93 marks lane 1's evaluation context valid in every cycle, so
seeds of pixels that do not exist are evaluated too. Every seed register is
reloaded in its first slot of a valid pixel before a result uses it. Mutant
94 keeps lane 2's slot counter running while the lane is idle, so the lane
takes a new row up to four cycles late. The results are unchanged and the
specification bounds no latency, so only a cycle count could see it. The
draw with `--seed 2` leaves mutants 9 and 23, lost resets of lane registers
(`min_value`, `eval_pos`) that are always written before they are read.
These are readings of the RTL and not proofs.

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

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the CI run: the model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, the recurrence report, the four-state reset check and the scan flush |
| `make signoff` | every stage from the sources to GDS, both ECO rounds, the full sign-off run, and the project's own checks and hand-off views on the result; it takes about four hours on eight cores |
| `tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `python3 -m unittest discover -s model` | the reference model's own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each from the stage before (variant `base`) |
| `make eco`, `make eco2` | the two ECO rounds on the routed block, each repairing on sign-off's extraction of the one before (variants `eco` and `eco2`) |
| `make handoff` | the hand-off views in `build/handoff/`, with their consistency check |
| `make scan-flush`, `make reset-xcheck` | the scan shift through every chain of a database's netlist, and the four-state reset check of the RTL |
| `make check-floorplan`, `make recurrence` | the floorplan and scan check, and the per-lane slack of the recurrence on the placed block |
| `make recurrence-routed`, `make clock-report` | the per-lane recurrence slack and the clock arrival at the recurrence and port registers, on the routed block with sign-off's SPEF |
| `make picture` | the layout picture above |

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
