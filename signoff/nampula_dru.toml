# Nampula-DRU sign-off configuration

include = ["signoff/nampula_dru.limits.toml", "signoff/nampula_dru.power.toml"]
design = "design.json"

# The routed block after its two ECO rounds (base: before them)
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/nampula_dru/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/nampula_dru/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/nampula_dru/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nampula_dru.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nampula_dru.scan.sdc"]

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

# Power of the workload run at the typical corner, release 1.1's target
[[goal]]
figure = "power_mw"
max = 48.0
