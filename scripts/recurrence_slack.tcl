# Lane recurrence slack

# Usage: openroad -exit scripts/recurrence_slack.tcl, with RESULTS_DIR (or DB)
# and SRAM_VIEWS set; SDC defaults to the function mode
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc $root/constraints/nampula_dru.func.sdc
}

# Load the slow corner alone
puts "Reading $database at the slow corner with $sdc"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_db $database
source $platform/setRC.tcl
read_sdc $sdc
estimate_parasitics -placement

# Group the macros by lane
set lanes [dict create]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne $sram} {
    continue
  }
  set name [get_full_name $inst]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane} $name -> lane]} {
    puts "Error: macro $name belongs to no lane"
    exit 1
  }
  dict lappend lanes $lane $name
}
if {[dict size $lanes] != 4} {
  puts "Error: found macros of [dict size $lanes] lanes, expected 4"
  exit 1
}

# Return the registers whose D a set of pins reaches through buffers alone
proc registers_fed_by {pins} {
  set found {}
  set nets [get_nets -of_objects $pins]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|dlygate)} $ref]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[regexp {^sg13g2_s?df} $ref] && [get_property $load lib_pin_name] eq "D"} {
        lappend found $cell
      }
    }
  }
  return $found
}

# Time the second cycle of each lane's recurrence: from the registers that
# take A_DOUT to the A_ADDR pins of the same lane's macros
set missing 0
foreach lane [lsort -integer [dict keys $lanes]] {
  set dout_pins {}
  set addr_pins {}
  foreach macro [dict get $lanes $lane] {
    lappend dout_pins {*}[get_pins $macro/A_DOUT*]
    lappend addr_pins {*}[get_pins $macro/A_ADDR*]
  }
  set data_regs [lsort -unique [registers_fed_by $dout_pins]]
  if {![llength $data_regs]} {
    puts "LANE $lane no register takes A_DOUT"
    incr missing
    continue
  }
  set paths [find_timing_paths -from $data_regs -to $addr_pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "LANE $lane no path from [llength $data_regs] read-data registers to A_ADDR"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "LANE %d WNS %.3f ns" $lane [get_property $path slack]]
  puts "  [llength $data_regs] read-data registers, worst path $start -> $end"
}

if {$missing} {
  exit 1
}
