# Block timing behind the Liberty arcs

# Usage: openroad -exit scripts/liberty_arcs.tcl, with DB, SPEF (the folder of
# extracted parasitics), SRAM_VIEWS, CORNER (slow, typ or fast), SDC (the
# model constraints of the hand-off views, with the output load) set
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/routed_report.tcl
foreach name {DB SPEF SRAM_VIEWS CORNER SDC} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
dict set corner_views typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C typ_1p20V_25C}
set corner $::env(CORNER)
read_routed $::env(DB) $::env(SPEF) $corner $::env(SDC)

# Time as the model writer does, without derate and with the inputs at the
# clock edge
unset_timing_derate
set clock [get_clocks clk_core]
foreach port {s_depth_tvalid m_isp_tready} {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}

proc figure {name edge value} {
  if {![string is double -strict $value] || abs($value) > 1000} {
    puts "Error: $name $edge is no number ('$value')"
    exit 1
  }
  puts [format "FIGURE %s %s %.5f" $name $edge $value]
}

proc worst_end {args} {
  set ends [find_timing_paths {*}$args -path_delay max]
  if {![llength $ends]} {
    puts "Error: no path for $args"
    exit 1
  }
  return [lindex $ends 0]
}

# Clock to output at the load
foreach edge {rise fall} {
  set end [worst_end -${edge}_to [get_ports m_isp_tvalid]]
  set start [get_full_name [get_property $end startpoint]]
  puts "m_isp_tvalid $edge from $start"
  figure clock_to_m_isp_tvalid $edge [expr {[$end data_arrival_time] * 1e9}]
}

# Setup: data delay from the pin, less the capture clock's latency, plus the
# register's own setup
foreach port {s_depth_tvalid m_isp_tready} {
  foreach edge {rise fall} {
    set end [worst_end -${edge}_from [get_ports $port]]
    puts "$port $edge to [get_full_name [get_property $end endpoint]]"
    figure setup_$port $edge [expr {([$end data_arrival_time] - [$end target_clk_delay] + [$end margin]) * 1e9}]
  }
}

# Insertion delay over every register clock pin, counted from the clock
# pin's own edge (the fall at half the period)
# Spare flops have their clock pin on a tie cell
set pins {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend pins $pin
  }
}
set clock_pin [sta::get_port_pin [get_ports clk_core]]
puts "Insertion delay over [llength $pins] register clock pins"
foreach edge {rise fall} {
  foreach side {min max} {
    set source [get_property $clock_pin arrival_${side}_$edge]
    if {![string is double -strict $source] || abs($source) > 1000} {
      puts "Error: clk_core has no $side $edge arrival ('$source')"
      exit 1
    }
    set times {}
    foreach pin $pins {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time] || abs($time) > 1000} {
        puts "Error: [get_full_name $pin] has no $side $edge arrival ('$time')"
        exit 1
      }
      lappend times [expr {$time - $source}]
    }
    figure ${side}_clock_tree $edge [tcl::mathfunc::$side {*}$times]
  }
}
