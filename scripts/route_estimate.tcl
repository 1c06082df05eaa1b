# Placed congestion estimate

# Usage: openroad -exit scripts/route_estimate.tcl, with RESULTS_DIR (or DB) set.
# Runs global routing alone, with the flow's layers, and writes nothing back.
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "congestion.rpt"}]

puts "Reading $database"
read_db $database

# Route with the flow's layer range and its global-route capacities
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $root/flow/scripts/fastroute.tcl
source $root/flow/scripts/global_route_layers.tcl
global_route -allow_congestion -congestion_report_file $report -verbose
