# Repair after the clock tree

# Split clock nets over the fanout limit, and move registers that the tree
# builder hung on a trunk net more than 150 um from its buffer onto the
# nearest leaf net. Left to the routed ECO, both changed the tree after its
# port budgets had been read (runs r11 to r14).
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
eco_split_clock_nets $block 8
eco_rehang_trunk_sinks $block 8 [ord::microns_to_dbu 150]

# Read the SDC again on the built tree, so that port budgets count from the
# mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup at both corners
repair_timing_helper -setup

# Repair hold with the row banks' address segments held, from A_ADDR back to
# each lane's address mux, so that the write branch takes the delay. Holding every net of the
# recurrence also held the scan inputs that share its registers' outputs,
# which were then left 0.18 ns short of hold (run r07).
source [file join [file dirname [info script]] address_nets.tcl]
hold_address_nets 1
repair_timing_helper -hold
hold_address_nets 0

# Legalize and report
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
