# ECO result against its input

# Time a database on sign-off's extraction of it, as the ECO does, and write
# its figures to ECO_FIGURES. With ECO_BASELINE, the figures of the round's
# input, fail when a worst slack that was negative or became negative got
# worse, or when more endpoints fail.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

foreach name {ECO_CHECK_DB ECO_CHECK_SPEF ECO_FIGURES NAMPULA_SDC SRAM_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set."
  }
}
foreach file [list $::env(ECO_CHECK_DB) $::env(ECO_CHECK_SPEF)/slow_1p08V_125C.spef $::env(ECO_CHECK_SPEF)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 951 "Missing $file."
  }
}

# Load both corners and the extraction
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)
set_case_analysis 0 [get_ports test_mode]
read_spef -corner slow $::env(ECO_CHECK_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_CHECK_SPEF)/fast_1p32V_m40C.spef

# Collect the figures
set figures [dict create \
  setup_wns [expr {min([eco_worst_slack max slow], [eco_worst_slack max fast])}] \
  hold_wns [expr {min([eco_worst_slack min slow], [eco_worst_slack min fast])}] \
  setup_failing [sta::endpoint_violation_count max] \
  hold_failing [sta::endpoint_violation_count min]]
puts [format "ECO CHECK %s setup WNS %.3f ns (%d failing), hold WNS %.3f ns (%d failing)" \
  $::env(ECO_CHECK_DB) [dict get $figures setup_wns] [dict get $figures setup_failing] \
  [dict get $figures hold_wns] [dict get $figures hold_failing]]
set out [open $::env(ECO_FIGURES) w]
puts $out $figures
close $out

# Compare with the input
if {![info exists ::env(ECO_BASELINE)] || $::env(ECO_BASELINE) eq ""} {
  exit 0
}
set in [open $::env(ECO_BASELINE)]
set baseline [read $in]
close $in
set worse {}
foreach check {setup hold} {
  set before [dict get $baseline ${check}_wns]
  set after [dict get $figures ${check}_wns]
  if {min($after, 0.0) < min($before, 0.0) - 0.001} {
    lappend worse [format "%s WNS %.3f ns against %.3f ns" $check $after $before]
  }
  set before [dict get $baseline ${check}_failing]
  set after [dict get $figures ${check}_failing]
  if {$after > $before} {
    lappend worse "$after $check endpoints failing against $before"
  }
}
if {[llength $worse]} {
  puts "ECO CHECK FAIL: the result is worse than its input: [join $worse {; }]"
  exit 1
}
puts "ECO CHECK PASS: the result is no worse than its input"
