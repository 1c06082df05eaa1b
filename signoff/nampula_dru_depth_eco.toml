# Nampula-DRU release 1.2 sign-off configuration: the depth ECO
#
# Run from the patched copy's root (make eco-copy writes it to
# build/eco/tree), where the RTL, model and cases carry eco/*.patch.

include = ["signoff/nampula_dru.limits.toml", "signoff/nampula_dru.power.toml"]
name = "nampula_dru_depth_eco"
design = "design.json"

# Release 1.1's routed block with the metal-only change
[vars]
variant = "depth_eco"

[files]
synth = "build/eco_synth/1_2_yosys.v"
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

# Without the change the depth converter gives a depth of all ones release
# 1.1's disparity, which the bench must catch
[[fault]]
patch = "eco/faults/ones_valid.patch"
fails = "bench"

# Metal only: the same cells in the same places as release 1.1's routed
# block, the same clock tree, pins, outline and ports, and the top metals
# untouched
[frozen]
start = "build/flow/results/ihp-sg13g2/nampula_dru/eco2/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.2 is a metal-only change of release 1.1's layout, built from its spare cells"

# Only the nets whose wiring the ECO changes may differ (changed_nets.txt):
# the patch's 44 nets and 2 held nets that blocked a pin of the patch. A
# third blocking net was routed again onto its own wires.
[[goal]]
figure = "nets_rerouted"
min = 46
max = 46
