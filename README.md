# Nampula-DRU

Nampula-DRU is the depth-to-color registration unit of an RGB-D camera SoC.
It converts each rectified depth row to disparity, stores it in four search
lanes, finds for every color pixel the matching depth by fixed-point iteration
along its row, and sends the ISP one depth value per color pixel in raster
order. It is one flat hard macro on IHP SG13G2, clocked by `clk_core` at
133 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros and about 23,000
standard cells before scan and repair.

![Placed block, run r05](doc/images/placed.png)

The picture shows the placed block of run r05 (drawn by
`scripts/layout_picture.py`): four lanes in a 2 x 2 array on the west, each
with bank 0 above and bank 1 below its logic channel, the depth converter,
configuration and row writer along the north edge, and the output stage in
the east strip.

**The block is not signed off.** It has been placed, not routed. The
figures below come from commit `7065a45` (run r05, `runs/`) and, for the
bench, from commit `5302d23`.

## Targets and results

| Target (the specification's) | Measured | Where |
|---|---|---|
| `clk_core` 7.52 ns at the slow corner, 5% OCV, 225 ps setup uncertainty | placed WNS -0.049 ns, TNS -0.246 ns (ideal clocks; target at placement -0.38 ns) | r05 |
| hold at the fast corner, 50 ps uncertainty | not judged yet: no clock tree | open |
| scan shift 25 MHz | placed WNS +2.818 ns at the slow corner | r05 |
| port budgets (3.0, 3.4, 4.9 ns), `sg13g2_buf_4` drivers, 20 fF loads | `signoff run --early`: sdc, constrained and exceptions pass | r05 |
| full scan and clock gating | 5,149 flops, all `sg13g2_sdfrbp_1`, in 8 chains; 11 clock gates in the RTL | r05 |
| outline 1.5:1, starting utilization 53% | die 1,695.84 x 1,130.22 um (1.5005), 53.00% at the floorplan | r02 |
| pin edges (depth north, color and ISP east) | floorplan check passes | r05 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes | r05 |
| static IR drop within 3% per rail | not run | open |
| throughput, at most 3,030 cycles per 1,000 pixels | 2,999.4 | bench `workload` |
| recurrence second cycle, worst slack per lane | 1.991, 1.828, 2.002, 1.785 ns (placed) | r05 |
| about 31,000 cells | 23,360 synthesized without ABC buffers, 28,605 placed | r01, r05 |

With `LANES` at its maximum of 4 the count stays under the planned 31,000.
Nothing was added to reach it (see `runs/r01_first_synthesis.rst`).

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL at
`LANES` = 4, the bench with twelve runs, the constraints by mode, and the
flow through placement with its checks.

Open: clock tree, routing, GDS and the full sign-off run, hold at the fast
corner, IR drop, the hand-off views, the scan shift simulation and the
four-state reset simulation. No full `signoff run` has been made yet, so
`signoff/pending` does not exist yet. It will list every miss of the first
full run.

Known weaknesses of the bench: nine mutants of the sign-off draw survive (the
draw passes its bars with 26 of 30 and 15 of 20). Each is listed with its
line in the mutant report of `make ci`. Two of them (in `dru_reciprocal` and
in the lane's idle tail) are believed unreachable from the ports, which is a
reading of the RTL and not a proof. The others need directed cases that do not
exist yet: a re-pair while a row is half written, a bank freed while the last
lane finishes, a lane result written and popped in one cycle, a third frame
start while both descriptor slots are full, and a narrow row skipped in slot
5. The bench does not run a re-pair caused by a late ISP, since which rows
still carry data then depends on the output stage's row records.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the CI run: the model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check and the recurrence report |
| `tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `python3 -m unittest discover -s model` | the reference model's own checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each from the stage before |
| `make check-floorplan`, `make recurrence` | the floorplan and scan check, and the per-lane slack of the recurrence |

Build results go to `build/`, which is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | the self-checking bench, its case generator and the generated cases |
| `model/` | the bit-exact Python reference model |
| `constraints/` | SDC by mode (`func`, `scan`) and the flow's SDC |
| `flow/` | ORFS settings and the floorplan, pin, grid, scan and repair hooks |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
