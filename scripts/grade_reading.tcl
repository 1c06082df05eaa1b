# Failing endpoints by class at another period

# Usage: openroad -exit scripts/grade_reading.tcl, with DB, SPEF (a folder of
# sign-off's extraction), SDC, SRAM_VIEWS and CORNER (slow or fast) set. An
# empty SPEF times a placed database with its tree on the flow's estimate.
# At the slow corner it lists every setup endpoint below zero by class, and
# at both corners the recurrence's own paths by lane, failing or not.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/routed_report.tcl
set ::env(SPEF) [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach name {DB SDC SRAM_VIEWS CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
read_routed $::env(DB) $::env(SPEF) $corner $::env(SDC)
puts [format "PERIOD %.3f ns" [get_property [get_clocks clk_core] period]]
set lanes [lane_macros]
set recurrence [dict create]

# Find the registers that take each lane's A_DOUT through buffers alone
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

set read_data [dict create]
foreach lane [lsort -integer [dict keys $lanes]] {
  set dout {}
  foreach macro [dict get $lanes $lane] {
    lappend dout {*}[get_pins $macro/A_DOUT*]
  }
  set registers [lsort -unique [registers_fed_by $dout]]
  if {[llength $registers] != [llength $dout]} {
    puts "Error: lane $lane has [llength $registers] read-data registers for [llength $dout] A_DOUT pins"
    exit 1
  }
  foreach register $registers {
    dict set read_data [get_full_name $register] $lane
  }
  puts "LANE $lane [llength $registers] read-data registers"
}

# Converter stage of a register name, from the flattened array index
proc converter_stage {name den_width quo_width side_width} {
  if {[regexp {g_stage\\?\[(\d+)\\?\]} $name -> stage]} {
    return "stage $stage"
  }
  foreach {array width} [list divisor $den_width remainder [expr {$den_width + 1}] bits $quo_width side $side_width] {
    if {[regexp "\\.${array}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
      return "stage [expr {$index / $width}]"
    }
  }
  if {[regexp {\.(num_q|den_q|side_q)} $name]} {
    return "input register"
  }
  if {[regexp {\.(out_quo|out_side)} $name]} {
    return "output register"
  }
  return "valid and gates"
}

# Class of a path from its start and end pins
proc path_class {start end} {
  global read_data
  set start_cell [get_full_name [$start instance]]
  set end_cell [get_full_name [$end instance]]
  set start_macro [expr {![$start is_top_level_port] && [string match RM_* [get_property [$start instance] ref_name]]}]
  set end_macro [expr {![$end is_top_level_port] && [string match RM_* [get_property [$end instance] ref_name]]}]
  set end_pin [expr {[$end is_top_level_port] ? "" : [get_property $end lib_pin_name]}]
  if {$start_macro && [dict exists $read_data $end_cell]} {
    return "recurrence first cycle"
  }
  if {$end_macro && [dict exists $read_data $start_cell] && [string match A_ADDR* $end_pin]} {
    return "recurrence second cycle to A_ADDR"
  }
  if {$end_macro} {
    regsub {\[\d+\]$} $end_pin {} bus
    if {[regexp {/write_[a-z]+(\\?\[\d+\\?\])?\$} $start_cell]} {
      return "row-write bus to $bus"
    }
    return "lane control to $bus"
  }
  if {[dict exists $read_data $start_cell] && [string match g_lane* $end_cell]} {
    return "recurrence second cycle to lane registers"
  }
  if {[$end is_top_level_port]} {
    return "output ports"
  }
  if {[string match u_depth_converter.* $end_cell]} {
    return "depth converter [converter_stage $end_cell 16 12 3]"
  }
  if {[string match u_output.u_convert.* $end_cell]} {
    return "output converter [converter_stage $end_cell 12 16 2]"
  }
  if {[string match u_row_writer.* $end_cell]} {
    return "row writer"
  }
  if {[string match u_output.* $end_cell]} {
    return "output stage"
  }
  if {[string match g_lane* $end_cell]} {
    return "lane, other"
  }
  return "control"
}

# Setup endpoints below 1 ns, one path each, by class. A class that is
# missing keeps more than 1 ns everywhere.
if {$corner eq "slow"} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1.0 -sort_by_slack]
  set classes [dict create]
  set failing 0
  foreach path $paths {
    set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
    dict lappend classes $class $path
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts "FAILING $failing setup endpoints below zero, [llength $paths] below 1 ns"
  set order [lsort -real -index 1 [lmap class [dict keys $classes] {
    list $class [get_property [lindex [dict get $classes $class] 0] slack]
  }]]
  foreach item $order {
    set class [lindex $item 0]
    set class_paths [dict get $classes $class]
    set worst [lindex $class_paths 0]
    set below 0
    foreach path $class_paths {
      if {[get_property $path slack] < 0} {
        incr below
      }
    }
    puts [format "CLASS %-45s failing %5d below_1ns %5d worst %7.3f ns from %s to %s" "\"$class\"" $below \
      [llength $class_paths] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }

  # Take the names before any report, which frees the path objects
  set worst_pins [lmap item $order {
    set worst [lindex [dict get $classes [lindex $item 0]] 0]
    list [lindex $item 0] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
  }]
  foreach item $worst_pins {
    lassign $item class start end
    puts "\nWORST PATH of \"$class\""
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3
  }
}

# Each lane's recurrence and macro inputs, failing or not: setup at the slow
# corner, hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set lane_data [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/} [get_full_name $cell] -> lane]} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend lane_data $lane $pin
      }
    }
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set macros [dict get $lanes $lane]
  set registers [dict keys [dict filter $read_data value $lane]]
  set data_pins [get_pins -of_objects [get_cells $registers] -filter "lib_pin_name==D"]
  set clock_pins [get_pins [lmap macro $macros {string cat $macro /A_CLK}]]
  set lane_pins [dict get $lane_data $lane]
  set checks [list \
    "first cycle" $clock_pins $data_pins \
    "second cycle to A_ADDR" [get_cells $registers] [get_pins [lmap macro $macros {string cat $macro /A_ADDR*}]] \
    "second cycle to lane registers" [get_cells $registers] $lane_pins]
  foreach bus {A_ADDR A_DIN A_BM A_WEN A_MEN A_REN} {
    lappend checks "any path to $bus" {} [get_pins [lmap macro $macros {string cat $macro /$bus*}]]
  }
  foreach {name from to} $checks {
    if {![llength $to]} {
      puts [format "LANE %d %-32s no such pins" $lane $name]
      continue
    }
    if {[llength $from]} {
      set found [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
    } else {
      set found [find_timing_paths -path_delay $delay -to $to -group_path_count 1]
    }
    if {![llength $found] && [string match "any path*" $name]} {
      puts [format "LANE %d %-32s %s no timed path (constant pins)" $lane $name $delay]
      continue
    }
    if {![llength $found]} {
      puts "Error: lane $lane has no $delay path for $name"
      exit 1
    }
    set path [lindex $found 0]
    puts [format "LANE %d %-32s %s slack %7.3f ns from %s to %s" $lane $name $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict set recurrence $lane $name [get_property $path slack]
  }

  # Bank clock against the read-data registers' mean arrival
  set bank_clock 0.0
  foreach pin $clock_pins {
    set bank_clock [expr {max($bank_clock, [get_property $pin arrival_max_rise])}]
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins $register/CLK] arrival_max_rise]}]
  }
  dict set recurrence $lane clocks [list $bank_clock [expr {$total / [llength $registers]}]]
}

# With MIN_SLACK set, fail on a lane whose recurrence keeps less at the slow
# corner, in either cycle
set short 0
if {$corner eq "slow"} {
  foreach lane [lsort -integer [dict keys $recurrence]] {
    set figures [dict get $recurrence $lane]
    lassign [dict get $figures clocks] bank_clock register_clock
    set least [expr {min([dict get $figures "first cycle"], [dict get $figures "second cycle to A_ADDR"], \
      [dict get $figures "second cycle to lane registers"])}]
    puts [format "RECURRENCE lane %d first %.3f to_A_ADDR %.3f to_registers %.3f bank_clock %.3f read_data_clock %.3f skew %.3f least %.3f" \
      $lane [dict get $figures "first cycle"] [dict get $figures "second cycle to A_ADDR"] \
      [dict get $figures "second cycle to lane registers"] $bank_clock $register_clock \
      [expr {$register_clock - $bank_clock}] $least]
    if {[info exists ::env(MIN_SLACK)] && $::env(MIN_SLACK) ne "" && $least < $::env(MIN_SLACK)} {
      puts [format "FAIL  lane %d recurrence keeps %.3f ns, below %.3f ns" $lane $least $::env(MIN_SLACK)]
      incr short
    }
  }
}

# Whole-block figures of the corner
report_worst_slack -$delay -digits 3
report_tns -digits 3
if {$short} {
  puts "RECURRENCE FAIL: $short lanes below $::env(MIN_SLACK) ns"
  exit 1
}
if {[info exists ::env(MIN_SLACK)] && $::env(MIN_SLACK) ne ""} {
  puts "RECURRENCE PASS: every lane keeps $::env(MIN_SLACK) ns or more in both cycles"
}
