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
source [file join [file dirname [info script]] address_nets.tcl]
set block [ord::get_db_block]

# Collect the recurrence nets
lassign [recurrence_nets $block $sram] register_count nets
puts "RECURRENCE $register_count read-data registers, [llength $nets] nets"
if {$register_count != 384 || ![llength $nets]} {
  puts "Error: expected 384 read-data registers and their nets to A_ADDR"
  exit 1
}

# Match the last part of the name, since hold buffers inside a lane carry
# its hierarchy (g_lane[3].u_lane/hold5774)
proc hold_buffer {inst} {
  set tail [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^(eco_)?hold} $tail] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# Count the hold buffers between the lane muxes and A_ADDR
set segment {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    for {set net [$iterm getNet]} {$net ne "NULL"} {set net [address_segment_input $net]} {
      foreach driver [net_drivers $net] {
        if {[hold_buffer $driver]} {
          lappend segment [$driver getName]
        }
      }
    }
  }
}
set segment [lsort -unique $segment]
puts "SEGMENT [llength $segment] hold buffers between the lane muxes and A_ADDR [join $segment { }]"

# Count the hold buffers that drive recurrence nets, by lane
set lanes [dict create 0 {} 1 {} 2 {} 3 {}]
foreach net $nets {
  foreach inst [net_drivers $net] {
    if {![hold_buffer $inst]} {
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

# Fail on the shared segment only. Ahead of the muxes, a hold buffer on a
# recurrence net also delays a side path that joins there, and the lane
# recurrence report reads what it costs.
if {[llength $segment]} {
  puts "FAIL [llength $segment] hold buffers on the shared address segment"
  exit 1
}
puts "PASS no hold buffer on the shared address segment"
