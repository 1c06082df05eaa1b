# Placed timing report

# Usage: openroad -exit scripts/report_timing.tcl, with RESULTS_DIR (or DB),
# SRAM_VIEWS, MODE (func or scan) and CORNER (slow or fast) set, and TREE=1
# once the clock tree is built
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
set libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}

# Load one corner, as sign-off does, and the mode's constraints
puts "Reading $database in mode $mode at the $corner corner"
lassign [dict get $libs $corner] cells macro
read_liberty $platform/lib/$cells.lib
read_liberty $::env(SRAM_VIEWS)/$macro.lib
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
read_sdc $root/constraints/nampula_dru.$mode.sdc
estimate_parasitics -placement

# Summary
puts [format "SUMMARY %s %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst setup paths, one an endpoint, with their logic depth
foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1] {
  set depth 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  puts [format "PATH %.3f ns depth %d %s -> %s" [get_property $path slack] [expr {$depth - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Failing endpoints by unit, with the worst slack of each
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end "./"] 0]
  if {[regexp {^g_lane} $end]} {
    set unit [lindex [split $end "/"] 0]
  }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
dict for {unit figures} $units {
  puts [format "UNIT %-24s %5d failing endpoints, worst %.3f ns" $unit {*}$figures]
}

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
