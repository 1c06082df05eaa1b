# Lane recurrence slack

# Usage: openroad -exit scripts/recurrence_slack.tcl, with RESULTS_DIR (or DB)
# and SRAM_VIEWS set; SDC defaults to the function mode. With SPEF set to a
# folder of extracted parasitics, the routed database (6_final.odb unless DB
# is given) is read with the slow corner's SPEF and propagated clocks. With
# RECURRENCE_RST and RUN set, the lane and stage tables are written as RST.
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

  # After the clock tree stage, time the built tree with the flow's fitted
  # wire values; before it, ideal clocks and the kit's values
  set built 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set built 1
      break
    }
  }
  if {$built} {
    set ::clock_tree_built 1
    source $root/flow/scripts/layer_rc.tcl
    puts "Clock tree built: propagated clocks, fitted wire values"
  } else {
    source $platform/setRC.tcl
  }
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
  dict set second $lane [list $slack $start $end]
  dict set lane_registers $lane $data_regs
}

if {$missing} {
  exit 1
}

# Time the first cycle of each lane: from the macros' clock through A_DOUT
# into the read-data registers
foreach lane [lsort -integer [dict keys $lanes]] {
  set clock_pins {}
  foreach macro [dict get $lanes $lane] {
    lappend clock_pins {*}[get_pins $macro/A_CLK]
  }
  set data_pins {}
  foreach register [dict get $lane_registers $lane] {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins $pin
      }
    }
  }
  set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "FIRST LANE $lane no path from [llength $clock_pins] macro clocks to [llength $data_pins] read-data register inputs"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1000} {
    puts "FIRST LANE $lane slack '$slack' is no number"
    incr missing
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "FIRST LANE %d WNS %.3f ns FROM %s TO %s" $lane $slack $start $end]
  dict set first $lane [list $slack $start $end]
}

# Time each lane's convergence compare, which feeds the candidate
# registers only
set candidates {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/(min|max|prev)_conv\$} [get_full_name $cell] -> lane]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend candidates $lane $pin
      }
    }
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set pins [expr {[dict exists $candidates $lane] ? [dict get $candidates $lane] : {}}]
  set paths [find_timing_paths -from [dict get $lane_registers $lane] -to $pins -path_delay max -group_path_count 1]
  if {[llength $pins] != 3 || ![llength $paths]} {
    puts "COMPARE LANE $lane [llength $pins] convergence registers and [llength $paths] paths into them"
    incr missing
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "COMPARE LANE %d WNS %.3f ns TO %s" $lane $slack $end]
  dict set compare $lane [list $slack $end]
}

if {$missing} {
  exit 1
}

# Walk the netlist by STA objects
proc sequential {inst} {
  regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)|^RM_} [get_property $inst ref_name]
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

proc live_inputs {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Return a register's name without its lane, bit and cell suffix
proc register_name {name} {
  regsub {^.*/} $name {} name
  regsub {\$.*$} $name {} name
  regsub {\\?\[\d+\\?\]$} $name {} name
  return $name
}

# Return the registers and ports that reach a pin through combinational
# cells, by name
proc source_registers {pin} {
  global source_names
  set found {}
  foreach driver [net_pins $pin] {
    if {![$driver is_driver]} {
      continue
    }
    set key [get_full_name $driver]
    if {![info exists source_names($key)]} {
      set source_names($key) {}
      if {[$driver is_top_level_port]} {
        set names [list $key]
      } elseif {[sequential [$driver instance]]} {
        set names [list [register_name [get_full_name [$driver instance]]]]
      } else {
        set names {}
        foreach input [live_inputs [$driver instance]] {
          lappend names {*}[source_registers $input]
        }
      }
      set source_names($key) [lsort -unique $names]
    }
    lappend found {*}$source_names($key)
  }
  return [lsort -unique $found]
}

# Break the worst lane's second cycle into its stages. Each cell joins the
# latest stage whose control registers reach its side inputs, the driver of
# search_pos ends the next-address mux, and every cell after it belongs to
# the macro's address mux.
set stage_names {
  {read-data register, clock to output}
  {bank select}
  {4:1 select}
  {add}
  {clamp}
  {next-address mux}
  {address mux}
}
set stage_markers {
  eval_bank 1
  eval_pos 2
  eval_x 3 eval_dir 3 eval_offset 3
  eval_width_m1 4
  slot 5 min_hold 5 max_hold 5 prev_start 5
  write_en 6 write_bank 6 write_addr 6
}
set worst [lindex [lsort -real -index 1 [lmap {lane figures} $second {list $lane [lindex $figures 0]}]] 0 0]
set addr_pins {}
foreach macro [dict get $lanes $worst] {
  lappend addr_pins {*}[get_pins $macro/A_ADDR*]
}
set path [lindex [find_timing_paths -from [dict get $lane_registers $worst] -to $addr_pins -path_delay max -group_path_count 1] 0]

# Read the path end before any other timing command
set slack [get_property $path slack]
set required [expr {[$path data_required_time] * 1e9}]
set capture_clock [expr {[$path target_clk_delay] * 1e9}]
set setup [expr {[$path margin] * 1e9}]
set period [get_property [get_clocks clk_core] period]
set points {}
foreach point [get_property $path points] {
  lappend points [list [get_property $point pin] [get_property $point arrival]]
}

# Find the launch clock's arrival at the read-data register. The placed
# block's clock is ideal, and the arrival that its clock pins report then
# is no clock's.
lassign [lindex $points 0] start_pin start_arrival
set launch_clock ""
foreach pin [get_pins -of_objects [$start_pin instance]] {
  if {[get_property $pin is_register_clock]} {
    set launch_clock [expr {$spef_dir ne "" ? [get_property $pin arrival_max_rise] : 0.0}]
  }
}
if {![string is double -strict $launch_clock]} {
  puts "Error: no clock arrival at [get_full_name [$start_pin instance]]"
  exit 1
}

puts "PATH lane $worst, stage of each cell (side-input registers that set it)"
set stage 0
set passed 0
set stage_end(0) $start_arrival
set previous $start_pin
set delay_cells {}
for {set index 0} {$index <= 6} {incr index} {
  set cells($index) 0
  set buffers($index) 0
}
incr cells(0)
foreach point [lrange $points 1 end] {
  lassign $point pin arrival
  if {[get_property $pin direction] ne "output"} {
    set previous $pin
    continue
  }
  set inst [$pin instance]
  set ref [get_property $inst ref_name]
  set markers {}
  foreach input [live_inputs $inst] {
    if {[get_full_name $input] eq [get_full_name $previous]} {
      continue
    }
    foreach name [source_registers $input] {
      if {[dict exists $stage_markers $name]} {
        dict set markers $name [dict get $stage_markers $name]
        set stage [expr {max($stage, [dict get $stage_markers $name])}]
      }
    }
  }
  set stage [expr {max($stage, 1)}]
  if {$passed} {
    set stage 6
  } elseif {$stage > 5} {
    set stage 5
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {!$passed && [regexp {/search_pos\[\d+\]$} $net]} {
    set stage 5
    set passed 1
  }
  incr cells($stage)
  if {[regexp {^sg13g2_(buf|dlygate)} $ref]} {
    incr buffers($stage)
  }
  if {[regexp {^sg13g2_dlygate} $ref]} {
    lappend delay_cells [list [get_full_name $inst] $ref [lindex $stage_names $stage]]
  }
  set stage_end($stage) $arrival
  puts [format "PATH %7.3f %-48s %-22s %-18s %s" $arrival [get_full_name $pin] $ref [lindex $stage_names $stage] [dict keys $markers]]
}
if {!$passed} {
  puts "Error: lane $worst's worst path passes no search_pos net, so its next-address mux cannot be found"
  exit 1
}
set data_arrival [lindex $points end 1]
set stage_end(6) $data_arrival

# Print the stages and the capture side
set previous_end $launch_clock
puts [format "STAGE LANE %d launch clock at the read-data register ARRIVAL %.3f" $worst $launch_clock]
set stage_rows {}
for {set index 0} {$index <= 6} {incr index} {
  set end [expr {[info exists stage_end($index)] ? $stage_end($index) : $previous_end}]
  set delay [expr {$end - $previous_end}]
  set previous_end $end
  lappend stage_rows [list [lindex $stage_names $index] $cells($index) $buffers($index) $delay $end]
  puts [format "STAGE LANE %d %s CELLS %d BUFFERS %d DELAY %.3f ARRIVAL %.3f" $worst [lindex $stage_names $index] \
    $cells($index) $buffers($index) $delay $end]
}
set uncertainty [expr {$period + $capture_clock - $setup - $required}]
puts [format "CAPTURE LANE %d PERIOD %.3f CLOCK %.3f SETUP %.3f UNCERTAINTY %.3f REQUIRED %.3f ARRIVAL %.3f SLACK %.3f" \
  $worst $period $capture_clock $setup $uncertainty $required $data_arrival $slack]
foreach cell $delay_cells {
  lassign $cell name ref group
  puts "DELAY CELL on the path: $name ($ref, $group)"
}

# Write the tables
if {[info exists ::env(RECURRENCE_RST)]} {
  if {![info exists ::env(RUN)]} {
    puts "Error: RUN names the run for the table"
    exit 1
  }
  proc short {name} {
    regsub {^g_lane\\?\[\d+\\?\]\.u_lane/} $name {} name
    return "``$name``"
  }
  proc simple_table {header rows} {
    set widths {}
    foreach column [lindex $header 0] {
      lappend widths 0
    }
    foreach row [concat $header $rows] {
      set index 0
      foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
      }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row $header {
      lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
    }
    lappend lines $rule
    foreach row $rows {
      lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
    }
    lappend lines $rule
    return [join $lines \n]
  }

  set lane_rows {}
  set least {}
  foreach lane [lsort -integer [dict keys $second]] {
    lassign [dict get $second $lane] second_slack second_start second_end
    lassign [dict get $first $lane] first_slack first_start first_end
    lassign [dict get $compare $lane] compare_slack compare_end
    lappend lane_rows [list $lane [format %.3f $second_slack] [short $second_end] [format %.3f $compare_slack] \
      [short $compare_end] [format %.3f $first_slack] [short $first_end]]
    foreach {cycle figure} [list "second cycle to A_ADDR" $second_slack "second cycle to the candidate registers" $compare_slack \
                              "first cycle" $first_slack] {
      if {![llength $least] || $figure < [lindex $least 2]} {
        set least [list $lane $cycle $figure]
      }
    }
  }
  set rows {}
  lappend rows [list "launch clock at the read-data register" "" "" "" [format %.3f $launch_clock]]
  foreach row $stage_rows {
    lassign $row name count buffered delay end
    lappend rows [list $name $count $buffered [format %.3f $delay] [format %.3f $end]]
  }
  lappend rows [list "A_ADDR setup (macro Liberty)" "" "" [format %.3f $setup] ""]
  lappend rows [list "required at A_ADDR" "" "" "" [format %.3f $required]]
  lappend rows [list "slack" "" "" "" [format %.3f $slack]]
  set parasitics [expr {$spef_dir ne "" ? "sign-off's SPEF" : "parasitics estimated from the placement"}]
  lassign $least least_lane least_cycle least_slack

  set handle [open $::env(RECURRENCE_RST) w]
  puts $handle ".. Generated by scripts/recurrence_slack.tcl from the database; do not edit

Run $::env(RUN), slow corner, func mode, $parasitics. Each lane's worst slack
in ns, in the second cycle from the read-data registers to A_ADDR and to the
candidate registers, and in the first cycle from the macros' clock through
A_DOUT into the read-data registers:

[simple_table {{Lane {To A_ADDR} Endpoint {To candidates} Endpoint {First cycle} Endpoint}} $lane_rows]

[format {With ``LANES`` = 4 the recurrence keeps at least %.3f ns of the %.2f ns
period (%.1f%%) at the slow corner, in the %s of lane %d.} $least_slack $period [expr {100 * $least_slack / $period}] $least_cycle $least_lane]

Stages of lane $worst's worst path to A_ADDR (delay in ns, arrival from the
edge at ``clk_core``):

[simple_table {{Stage Cells Buffers Delay Arrival}} $rows]

[format {The required time is the %.2f ns period and %.3f ns of capture clock at
A_CLK, less %.3f ns of uncertainty and pessimism and the setup.} $period $capture_clock $uncertainty]
Each cell is counted in the latest stage whose control registers reach its
side inputs: ``eval_bank`` for the bank select, ``eval_pos`` for the 4:1
select, ``eval_x``, ``eval_dir`` and ``eval_offset`` for the add,
``eval_width_m1`` for the clamp, and the slot counter and held seed
addresses for the next-address mux. The cell that drives ``search_pos`` ends
the next-address mux, and the cells after it form the macro's address mux.
Where synthesis merged two stages, their cells count with the later one,
and buffers and delay cells count with the stage they sit in. The
convergence compare is not on this path, since it feeds only the candidate
registers."
  if {[llength $delay_cells]} {
    set listed [lmap cell $delay_cells {lassign $cell name ref group; string cat [short $name] " ($ref, $group)"}]
    puts $handle "Delay cells on the path: [join $listed {, }]."
  }
  close $handle
  puts "Wrote $::env(RECURRENCE_RST)"
}
