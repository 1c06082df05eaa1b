# Hold buffers on the lane recurrence

# Fail on any hold buffer that drives a net of the recurrence, from the
# read-data registers to the row banks' A_ADDR pins, since it sits in series
# with the second cycle
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
if {![file exists $database]} {
  puts "Error: no database $database"
  exit 1
}
puts "Reading $database"
read_db $database
source [file join [file dirname [info script]] recurrence_nets.tcl]
set block [ord::get_db_block]

# Collect the recurrence nets
lassign [recurrence_nets $block $sram] register_count nets
puts "RECURRENCE $register_count read-data registers, [llength $nets] nets"
if {$register_count != 384 || ![llength $nets]} {
  puts "Error: expected 384 read-data registers and their nets to A_ADDR"
  exit 1
}

# Count the hold buffers that drive them, by lane
set lanes [dict create 0 {} 1 {} 2 {} 3 {}]
foreach net $nets {
  foreach inst [net_drivers $net] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$net getName] -> lane]} {
      set lane other
    }
    dict lappend lanes $lane [$inst getName]
  }
}
set total 0
dict for {lane holds} $lanes {
  set holds [lsort -unique $holds]
  incr total [llength $holds]
  puts [format "LANE %s %d hold buffers on the recurrence %s" $lane [llength $holds] [join $holds " "]]
}
puts "RECURRENCE HOLD BUFFERS $total"
if {$total} {
  exit 1
}
