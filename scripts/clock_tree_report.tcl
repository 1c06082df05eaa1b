# Clock tree cells, insertion delay, skew and power

# Usage: openroad -exit scripts/clock_tree_report.tcl, with DB (a database
# with a built tree), SRAM_VIEWS, CORNER (slow, typ or fast) and optionally
# SPEF (a folder of extracted parasitics; without it the placement estimate
# with the fitted layer values is used) and ACTIVITY (sign-off's activity
# file of the workload run; without it every net toggles at the default
# rate and every clock net at the clock's). Only one corner is loaded in a
# session, so that no corner's delays leak into another's.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
foreach name {DB SRAM_VIEWS CORNER} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {![dict exists $views $corner]} {
  puts "Error: corner $corner is not one of [dict keys $views]"
  exit 1
}
lassign [dict get $views $corner] cells macro extraction

# Load one corner
set libs [list $platform/lib/$cells.lib $::env(SRAM_VIEWS)/${sram}_$macro.lib]
foreach path [concat $libs [list $::env(DB)]] {
  if {![file readable $path]} {
    puts "Error: no file $path"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/nampula_dru.flow.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)/$extraction.spef
  if {![file readable $spef]} {
    puts "Error: no file $spef"
    exit 1
  }
  read_spef $spef
  puts "Parasitics: $spef"
} else {
  source $root/flow/scripts/layer_rc.tcl
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# Escape the brackets of a database name for the STA's patterns
proc escaped {name} {
  if {[string first \\ $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

# Walk the tree from the clock pin by the database, through buffers,
# inverters and clock gates, counting each cell's level
set block [ord::get_db_block]
set tree [dict create]
set sinks {}
set queue [list [list [$block findNet clk_core] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      dict set tree [$inst getName] [list $master [expr {$level + 1}]]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$level + 1}]]
        }
      }
    } else {
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $level]
    }
  }
}
if {![dict size $tree] || ![llength $sinks]} {
  puts "Error: no clock tree below clk_core"
  exit 1
}

# Cells by type and level
set types [dict create]
dict for {name entry} $tree {
  lassign $entry master level
  dict incr types $master
}
puts "TREE $corner [dict size $tree] cells, [llength $sinks] sinks"
foreach master [lsort [dict keys $types]] {
  puts [format "TREE_CELLS %-18s %5d" $master [dict get $types $master]]
}
set depths [dict create]
foreach sink $sinks {
  dict incr depths [lindex $sink 1]
}
foreach depth [lsort -integer [dict keys $depths]] {
  puts [format "SINK_DEPTH %2d cells %5d sinks" $depth [dict get $depths $depth]]
}

# Insertion delay, skew and slew at the sinks, registers and macros apart
report_checks -path_delay max -format end -group_path_count 1 > /dev/null
foreach group {registers macros} {
  set late {}
  set early {}
  set slews {}
  foreach sink $sinks {
    set name [lindex $sink 0]
    set macro [string match */CLK [string toupper $name]]
    set is_macro [regexp {/A_CLK$} $name]
    if {($group eq "macros") != $is_macro} {
      continue
    }
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} {
      puts "Error: sink $name is not in the timing graph"
      exit 1
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $max] || ![string is double -strict $slew]} {
      puts "Error: $name has no arrival or slew ('$max', '$slew')"
      exit 1
    }
    lappend late $max
    lappend early $min
    lappend slews $slew
  }
  if {![llength $late]} {
    puts "Error: no $group among the sinks"
    exit 1
  }
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  puts [format "INSERTION %s %-9s min %.3f mean %.3f max %.3f ns, skew %.3f ns, worst slew %.3f ns" \
    $corner $group [tcl::mathfunc::min {*}$early] [expr {$sum / [llength $late]}] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] \
    [tcl::mathfunc::max {*}$slews]]
}

# Power of the tree's cells, at the typical corner only
if {$corner eq "typ"} {
  if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    if {![file readable $::env(ACTIVITY)]} {
      puts "Error: no file $::env(ACTIVITY)"
      exit 1
    }
    namespace eval ::so {}
    source $::env(ACTIVITY)
    # Only the clock gates' outputs and the ports are needed, since the
    # tree's buffers pass their input's activity on. The activity file
    # separates hierarchy with dots, the database partly with slashes.
    set gates [dict create]
    dict for {name entry} $tree {
      if {[string match *lgcp* [lindex $entry 0]]} {
        dict set gates [string map {\\ {} / .} $name] $name
      }
    }
    set annotated 0
    foreach name [array names ::so::activity] {
      lassign $::so::activity($name) density duty
      if {[regexp {^(.*)\.GCLK$} $name -> gate]} {
        set key [string map {\\ {} / .} $gate]
        if {![dict exists $gates $key]} {
          puts "Error: clock gate $gate of the activity file is not in the tree"
          exit 1
        }
        set pin [get_pins -of_objects [get_cells [escaped [dict get $gates $key]]] -filter "direction == output"]
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        dict unset gates $key
      } elseif {[get_ports -quiet $name] ne ""} {
        set_power_activity -input_ports [get_ports $name] -density [expr {$density * 1e-9}] -duty $duty
      } else {
        continue
      }
      incr annotated
    }
    if {[dict size $gates]} {
      puts "Note: no activity for the clock gates [dict values $gates]; they run at the clock's rate"
    }
    puts "Activity: $annotated pins and ports annotated from $::env(ACTIVITY)"
  } else {
    puts "Activity: default rates"
  }
  set power [dict create]
  dict for {name entry} $tree {
    set master [lindex $entry 0]
    lassign [sta::instance_power [get_cells [escaped $name]] [sta::cmd_scene]] internal switching leakage
    dict lappend power $master [expr {$internal + $switching + $leakage}]
  }
  set total 0.0
  foreach master [lsort [dict keys $power]] {
    set sum 0.0
    foreach value [dict get $power $master] {
      set sum [expr {$sum + $value}]
    }
    set total [expr {$total + $sum}]
    puts [format "TREE_POWER %-18s %8.3f mW" $master [expr {$sum * 1e3}]]
  }
  puts [format "TREE_POWER total              %8.3f mW" [expr {$total * 1e3}]]
  report_power
}
