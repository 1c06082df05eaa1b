# Nampula-DRU release 1.3 sign-off configuration: the 150 MHz grade
#
# Run from the grade's copy (make grade-copy writes it to build/grade150/tree),
# where the RTL, model and cases carry the depth patch.

include = ["signoff/nampula_dru.limits.toml", "signoff/nampula_dru.power.toml"]
name = "nampula_dru_150"
design = "design_150.json"

# The routed grade after its two ECO rounds
[vars]
variant = "grade150_eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/nampula_dru/grade150/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nampula_dru/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nampula_dru/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nampula_dru_150.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nampula_dru_150.scan.sdc"]

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for sg13g2_sdfrbp_1 at the floorplan and stitched into eight chains after the first global placement; the RTL only declares the ports"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer in dru_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "test_mode bypasses the synchronizer so that the tester controls every register's reset; rst_n changes only while clk_core is stopped"

# Row bank outputs
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 under a pF unit; the SDC holds the pins to 0.064 pF"

# The grade's clock, met in both modes
[[goal]]
figure = "period_ns"
max = 6.667

# Power of the workload run at the typical corner: release 1.1's 48.0 mW at
# 133 MHz scaled to 150 MHz, the same energy per cycle
[[goal]]
figure = "power_mw"
max = 54.0

# Clock slew at the registers, the specification's tree limit
[[goal]]
figure = "clock_slew_ps"
max = 150

# Without the change the depth converter gives a depth of all ones release
# 1.1's disparity, which the bench must catch
[[fault]]
patch = "eco/faults/ones_valid.patch"
fails = "bench"
