# Lane recurrence slack

# Usage: openroad -exit scripts/recurrence_slack.tcl, with RESULTS_DIR (or DB)
# and SRAM_VIEWS set; SDC defaults to the function mode. With SPEF set to a
# folder of extracted parasitics, the routed database (6_final.odb unless DB
# is given) is read with the slow corner's SPEF and propagated clocks.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/routed_report.tcl
set spef_dir [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {[info exists ::env(DB)]} {
  set database $::env(DB)
} elseif {$spef_dir ne ""} {
  set database $::env(RESULTS_DIR)/6_final.odb
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc $root/constraints/nampula_dru.func.sdc
}

if {$spef_dir ne ""} {
  read_routed $database $spef_dir slow $sdc
} else {
  # Load the slow corner alone, with parasitics estimated from the placement
  set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib]
  foreach path [concat $libs [list $database $sdc]] {
    require_file $path
  }
  puts "Reading $database at the slow corner with $sdc"
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  source $platform/setRC.tcl
  read_sdc $sdc
  estimate_parasitics -placement
}
report_utilization
set lanes [lane_macros]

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
  if {[llength $data_regs] != [llength $dout_pins]} {
    puts "LANE $lane [llength $data_regs] read-data registers for [llength $dout_pins] A_DOUT pins"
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
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1000} {
    puts "LANE $lane slack '$slack' is no number"
    incr missing
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "LANE %d WNS %.3f ns REGISTERS %d FROM %s TO %s" $lane $slack [llength $data_regs] $start $end]
}

if {$missing} {
  exit 1
}
