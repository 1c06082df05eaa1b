# Clock arrival at the recurrence and port registers

# Usage: openroad -exit scripts/clock_report.tcl, with DB, SPEF (the folder of
# extracted parasitics, or empty for a placed database with its tree),
# SRAM_VIEWS and CORNER (slow or fast) set
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/routed_report.tcl
foreach name {DB SPEF SRAM_VIEWS CORNER} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
read_routed $::env(DB) $::env(SPEF) $corner $root/constraints/nampula_dru.func.sdc
set lanes [lane_macros]

# Walk the netlist by STA objects
proc sequential {inst} {
  regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)|^RM_} [[$inst cell] name]
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc clock_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc instance_pins {inst direction} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq $direction && ![constant $pin]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc net_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    lappend found [$pins next]
  }
  $pins finish
  return $found
}

# Return the clock pins of the registers whose data pins the given driver
# pins reach through combinational cells. Asynchronous set and reset pins
# capture no data, and nets held by the mode's case analysis are cut.
proc registers_after {drivers} {
  set found [dict create]
  set seen [dict create]
  set queue $drivers
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [net_pins $driver] {
      if {[$load is_top_level_port] || ![$load is_load] || [constant $load]} {
        continue
      }
      set inst [$load instance]
      if {[sequential $inst]} {
        if {![get_property $load is_register_clock]
            && [get_property $load lib_pin_name] ni {RESET_B SET_B}} {
          foreach pin [clock_pins $inst] {
            dict set found [get_full_name $pin] $pin
          }
        }
        continue
      }
      foreach output [instance_pins $inst output] {
        set name [get_full_name $output]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $output
        }
      }
    }
  }
  return [dict values $found]
}

# Return the clock pins of the registers that drive the given load pins
# through combinational cells
proc registers_before {loads} {
  set found [dict create]
  set seen [dict create]
  set queue $loads
  while {[llength $queue]} {
    set load [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach driver [net_pins $load] {
      if {[$driver is_top_level_port] || ![$driver is_driver]} {
        continue
      }
      set inst [$driver instance]
      if {[sequential $inst]} {
        foreach pin [clock_pins $inst] {
          dict set found [get_full_name $pin] $pin
        }
        continue
      }
      foreach input [instance_pins $inst input] {
        set name [get_full_name $input]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $input
        }
      }
    }
  }
  return [dict values $found]
}

# Print the rising clock edge's arrival over a set of clock pins, late and
# early, with the spread of each as its skew
proc report_arrival {label pins} {
  global corner
  if {![llength $pins]} {
    puts "Error: no clock pins in $label"
    exit 1
  }
  set figures {}
  foreach side {max min} {
    set times {}
    foreach pin $pins {
      set time [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $time] || abs($time) > 1000} {
        puts "Error: [get_full_name $pin] has no $side arrival ('$time')"
        exit 1
      }
      lappend times $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend figures $low $mean $high [expr {$high - $low}]
  }
  puts [format "CLOCK %s %-16s PINS %4d LATE %.3f %.3f %.3f SKEW %.3f EARLY %.3f %.3f %.3f SKEW %.3f" \
    $corner $label [llength $pins] {*}$figures]
}

# Collect each lane's read-data registers and row bank clock pins
set registers [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane/bank[01]_data\\?\[\d+\\?\]} [get_full_name $cell] -> lane]
      && [sequential $cell]} {
    dict lappend registers $lane {*}[clock_pins $cell]
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set banks {}
  set words 0
  foreach macro [dict get $lanes $lane] {
    lappend banks {*}[get_pins $macro/A_CLK]
    incr words [llength [get_pins $macro/A_DOUT*]]
  }
  set lane_registers [expr {[dict exists $registers $lane] ? [dict get $registers $lane] : {}}]
  if {[llength $lane_registers] != $words} {
    puts "Error: lane $lane has [llength $lane_registers] read-data register clock pins for $words A_DOUT pins"
    exit 1
  }
  report_arrival lane$lane.registers $lane_registers
  report_arrival lane$lane.banks $banks
  report_arrival lane$lane [concat $lane_registers $banks]
}

# Find the port registers
set inputs {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::get_port_pin $port]
  if {![constant $pin]} {
    lappend inputs $pin
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [sta::get_port_pin $port]
}
set capture [registers_after $inputs]
set launch [registers_before $outputs]
set both [dict create]
foreach pin [concat $capture $launch] {
  dict set both [get_full_name $pin] $pin
}
puts "PORTS [llength $inputs] inputs, [llength $outputs] outputs"
report_arrival ports.inputs $capture
report_arrival ports.outputs $launch
report_arrival ports [dict values $both]
# Spare flops have their clock pin on a tie cell
set clocked {}
foreach pin [all_registers -clock_pins] {
  if {![constant $pin]} {
    lappend clocked $pin
  }
}
report_arrival registers $clocked
