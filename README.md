# Nampula-DRU

Nampula-DRU is the depth-to-color registration unit of an RGB-D camera SoC.
It converts each rectified depth row to disparity, stores it in four search
lanes, finds for every color pixel the matching depth by fixed-point iteration
along its row, and sends the ISP one depth value per color pixel in raster
order. It is one flat hard macro on IHP SG13G2, clocked by `clk_core` at
133 MHz, with eight RM_IHPSG13_1P_256x48_c2_bm_bist macros and about 23,000
standard cells before scan and repair.

![Routed block, run r08](doc/images/routed.png)

The picture shows the routed block of run r08 (drawn by
`scripts/layout_picture.py`; the placed block of run r05 is in
`doc/images/placed.png`): four lanes in a 2 x 2 array on the west, each
with bank 0 above and bank 1 below its logic channel, the depth converter,
configuration and row writer along the north edge, and the output stage in
the east strip.

**The block is not signed off.** It has been routed once (run r08, commit
`10b2150`) with no router violation and no antenna violation, and streamed to
GDS. Sign-off's timing group on it (run r09) fails, and the rest of the
sign-off run is still to come. The figures below
name their runs (`runs/runs.csv`). Routed timing comes from the flow's own
estimate of the parasitics, not from extraction.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| `clk_core` 7.52 ns at the slow corner, 5% OCV, 225 ps setup uncertainty | routed WNS -0.118 ns, TNS -0.173 ns (estimated parasitics); placed WNS -0.021 ns | r08, r06 |
| hold at the fast corner, 50 ps uncertainty | routed hold WNS +0.048 ns at the fast corner, +0.119 ns at the slow one | r08 |
| scan shift 25 MHz | routed setup WNS +2.785 ns at the slow corner, hold +0.048 ns at the fast one | r08 |
| port budgets (3.0, 3.4, 4.9 ns), `sg13g2_buf_4` drivers, 20 fF loads | `signoff run --early`: sdc, constrained and exceptions pass | r06 |
| full scan and clock gating | 5,151 flops, all `sg13g2_sdfrbp_1`, in 8 chains of 643 and 644 that flush clean; 11 clock gates in the RTL | r06 |
| outline 1.5:1, starting utilization 53% | die 1,695.84 x 1,130.22 um (1.5005), 53.14% at the floorplan | r06 |
| pin edges (depth north, color and ISP east) | floorplan check passes | r06 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | floorplan check passes, routed on Metal1 to Metal5 | r08 |
| static IR drop within 3% per rail | not run | open |
| throughput, at most 3,030 cycles per 1,000 pixels | 2,999.4 | bench `workload` |
| recurrence second cycle, worst slack per lane | 1.424, 0.966, 0.940, 1.675 ns (routed, estimated parasitics), no hold buffer on it | r08 |
| about 31,000 cells | 23,586 synthesized without ABC buffers, 31,949 routed | r06, r08 |

With `LANES` at its maximum of 4 the synthesized count stays under the
planned 31,000. Nothing was added to reach it (see
`runs/r01_first_synthesis.rst`). In the flow's estimate the routed setup
miss is in the depth port's `s_depth_tvalid` into the `s_depth_tready`
register (13 levels inside a 3.0 ns budget) and lane 2's address path (34
levels). With sign-off's extraction (r09) it is 0.322 ns, at the lanes' seed
start registers.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model, the full RTL at
`LANES` = 4, the bench with twelve runs, the constraints by mode, and the
flow through placement with its checks.

Closed since: a first clock tree and route (r07, r08), the scan shift
simulation through every chain (`make scan-flush`) and the four-state reset
check (`make reset-xcheck`), both in CI.

Open: sign-off's timing group on the routed database (run r09) misses setup
by 0.322 ns and fast-corner hold by 0.045 ns with extracted parasitics, and
fails slew, capacitance and fanout on the write bus and one gated clock root.
These stand in `signoff/pending` with their figures. The rest of the full
sign-off run (gate simulation, equivalence, structure, crossings, layout, power,
IR drop, DRC and LVS) has not been run yet, nor have the hand-off views and RTL
freeze.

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
These are readings of the RTL and not proofs. The bench does not run a
re-pair caused by a late ISP, since which rows still carry data then depends
on the output stage's row records.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with
`read_slang`, OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the CI run: the model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and scan check, the recurrence report, the four-state reset check and the scan flush |
| `tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `python3 -m unittest discover -s model` | the reference model's own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each from the stage before |
| `make scan-flush`, `make reset-xcheck` | the scan shift through every chain of a database's netlist, and the four-state reset check of the RTL |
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
