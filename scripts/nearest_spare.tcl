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

# Sort the spares of the kind by distance, and split off those in use
set found {}
set used 0
foreach inst [$block getInsts] {
  if {![string match "spare_*_${kind}_*" [$inst getName]]} {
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
if {![llength $found] && !$used} {
  puts "ERROR: no spare cell of kind $kind in the database"
  exit 1
}
puts [format "Spare %s cells near (%.2f, %.2f) um: %d free, %d in use" $kind \
  $::env(SPARE_X) $::env(SPARE_Y) [llength $found] $used]

# List the nearest, by Manhattan distance from the cell's center
puts [format "%-28s %-16s %10s %10s %10s" instance master x_um y_um distance_um]
foreach spare [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
  lassign $spare distance name master center_x center_y
  puts [format "%-28s %-16s %10.2f %10.2f %10.2f" $name $master $center_x $center_y $distance]
}
if {![llength $found]} {
  puts "ERROR: every spare $kind cell is in use"
  exit 1
}
