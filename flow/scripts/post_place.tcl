# Repair after placement

# Repair setup on the legal placement, so that the placed design is judged
# and clocked from repaired timing. Hold waits for the built clock tree, and
# the scan flops keep their one size.
# Use the flow's own wire parasitics, which the detailed placement step
# replaces with the kit's
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tie the cells that placement and repair added to the grid. The rules are
# the power grid script's, kept in the database.
global_connect
