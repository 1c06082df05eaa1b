# Nearest free spare cells

foreach name {SPARE_DB SPARE_KIND SPARE_X SPARE_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SPARE_DB)]} {
  puts "ERROR: no database $::env(SPARE_DB)"
  exit 1
}
set kind $::env(SPARE_KIND)
set count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 5}]
if {![string is double -strict $::env(SPARE_X)] || ![string is double -strict $::env(SPARE_Y)]
    || ![string is integer -strict $count] || $count < 1} {
  puts "ERROR: X and Y must be numbers in um and COUNT a positive integer"
  exit 1
}

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {$::env(SPARE_X) * $dbu}]
set y [expr {$::env(SPARE_Y) * $dbu}]

# Return 1 if a net is driven by a tie cell
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Read the spares that a metal-only change took, when SPARE_TAKEN names them
set taken [dict create]
set taken_list [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : ""}]
if {$taken_list ne ""} {
  if {![file readable $taken_list]} {
    puts "ERROR: cannot read the taken list $taken_list"
    exit 1
  }
  set handle [open $taken_list]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      puts "ERROR: $name in $taken_list is not in the database"
      exit 1
    }
    if {![regexp {^spare_g[0-9]+_[a-z0-9]+_[0-9]+$} $name]} {
      puts "ERROR: $name in $taken_list is no spare cell"
      exit 1
    }
    dict set taken $name 1
  }
  close $handle
  puts "Taken list $taken_list: [dict size $taken] spares"
}

# Sort the spares of the kind by distance, and split off those taken or in use
set found {}
set used 0
set skipped 0
foreach inst [$block getInsts] {
  if {![string match "spare_*_${kind}_*" [$inst getName]]} {
    continue
  }
  if {[dict exists $taken [$inst getName]]} {
    incr skipped
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
      set free 0
    }
  }
  if {!$free} {
    incr used
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / $dbu}]
  lappend found [list $distance [$inst getName] [[$inst getMaster] getName] \
    [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
}
if {![llength $found] && !$used && !$skipped} {
  puts "ERROR: no spare cell of kind $kind in the database"
  exit 1
}
if {$taken_list ne ""} {
  puts [format "Spare %s cells near (%.2f, %.2f) um: %d free, %d in use, %d skipped as taken" $kind \
    $::env(SPARE_X) $::env(SPARE_Y) [llength $found] $used $skipped]
} else {
  puts [format "Spare %s cells near (%.2f, %.2f) um: %d free, %d in use" $kind \
    $::env(SPARE_X) $::env(SPARE_Y) [llength $found] $used]
}

# List the nearest, by Manhattan distance from the cell's center
puts [format "%-28s %-16s %10s %10s %10s" instance master x_um y_um distance_um]
foreach spare [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
  lassign $spare distance name master center_x center_y
  puts [format "%-28s %-16s %10.2f %10.2f %10.2f" $name $master $center_x $center_y $distance]
}
if {![llength $found]} {
  puts "ERROR: every spare $kind cell is in use[expr {$skipped ? " or taken" : ""}]"
  exit 1
}
