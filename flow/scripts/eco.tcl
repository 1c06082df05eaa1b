# Routed-database ECO

# Repairs the routed block on sign-off's own extraction (one SPEF a corner),
# moves or adds only what the repair needs, and routes the touched nets again.
# Set ECO_INPUT, ECO_SPEF, ECO_OUTPUT, NAMPULA_SDC, SRAM_VIEWS, DONT_USE_CELLS
# FILL_CELLS and the routing layers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set scripts [file dirname [file normalize [info script]]]
source $scripts/address_nets.tcl
source $scripts/recurrence_nets.tcl
source $scripts/eco_procs.tcl

foreach name {ECO_INPUT ECO_SPEF ECO_OUTPUT NAMPULA_SDC SRAM_VIEWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 920 "$name is not set."
  }
}
foreach file [list $::env(ECO_INPUT) $::env(ECO_SPEF)/slow_1p08V_125C.spef $::env(ECO_SPEF)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 921 "Missing $file."
  }
}

# Load both corners and their extraction
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)

# Hold test_mode at 0, as the func mode does. The reset bypass that it
# selects is timed in the scan mode at 25 MHz, and left free here it took the
# repair's effort (run r14).
set_case_analysis 0 [get_ports test_mode]
source $scripts/layer_rc.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

# Report the starting point
eco_report before

# Open the routing for changes
set snapshot [eco_snapshot $block]
remove_fillers
source $scripts/fastroute.tcl
source $scripts/global_route_layers.tcl
hold_address_nets 0
global_route -start_incremental

# Split clock nets over the fanout limit, and move registers off trunk nets
eco_split_clock_nets $block 8
eco_rehang_trunk_sinks $block 8 [ord::microns_to_dbu 150]

# Estimate every net, then read the extraction over the estimates, so that
# nets the repair creates take the placement estimate. Without one they were
# timed with no wire at all (EST-0027), and the 800 um repeaters came out as
# sg13g2_buf_1, which sign-off reads at up to 1.07 ns slew (run r19). The
# estimate must follow the start of incremental routing (EST-0104 before it).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF)/fast_1p32V_m40C.spef

# Repair slew, capacitance and fanout, then setup. Nets that a round creates
# carry only the estimate until the next round, and rerouting moves the
# touched paths by up to 0.07 ns (runs r11 and r12), so the margins are wide
# and no new net may run longer than 800 um.
repair_design -slew_margin 20 -cap_margin 30 -max_wire_length 800
repair_timing -setup -setup_margin 0.15 -skip_last_gasp

# Repair hold off the recurrence, which runs from the read-data registers to
# the row banks' A_ADDR pins: a delay cell there would sit in its second cycle
lassign [recurrence_nets $block $sram] register_count recurrence
foreach net $recurrence {
  $net setDoNotTouch 1
}
utl::info FLW 922 "Holding [llength $recurrence] recurrence nets during hold repair."
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
foreach net $recurrence {
  $net setDoNotTouch 0
}

# Give the hold misses left on recurrence nets a delay cell of their own
eco_split_hold_loads $block $sram sg13g2_dlygate4sd3_1 0.05

# Legalize only what changed, then route what moved
set changed [eco_changed_insts $block $snapshot]
utl::info FLW 923 "[llength $changed] new or changed instances."
eco_legalize $block $changed
set nets [eco_changed_nets $block $snapshot]
utl::info FLW 924 "Routing [llength $nets] changed nets again."
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -verbose 1 -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt
}
check_antennas

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 925 "The ECO left unrouted nets."
}
write_db $::env(ECO_OUTPUT)
eco_report after
