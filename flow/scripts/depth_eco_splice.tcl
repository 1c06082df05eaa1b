# Splice the patch's wires into the patched database

# Set ECO_INPUT, ECO_WIRES, ECO_OUTPUT, ECO_CHANGED
foreach name {ECO_INPUT ECO_WIRES ECO_OUTPUT ECO_CHANGED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1000 "$name is not set."
  }
}
source [file join [file dirname [file normalize [info script]]] wire_codec.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Shapes of a net's wire, rectangles included
proc wire_shapes {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach box [wire_rects $net] {
    lappend shapes [lrange $box 1 end]
  }
  return [lsort $shapes]
}

# Build each wire as the scratch session routed it, and list the nets whose
# wiring differs from the start's
set in [open $::env(ECO_WIRES)]
set count 0
set changed {}
while {[gets $in line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "No net $name."
  }
  set before [wire_shapes $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  build_wire $net $steps
  if {[wire_shapes $net] ne $before} {
    lappend changed $name
  } else {
    utl::info FLW 1005 "$name came back on its own wiring."
  }
  incr count
}
close $in
set out [open $::env(ECO_CHANGED) w]
puts -nonewline $out [join [lsort $changed] \n]
close $out
utl::info FLW 1002 "Spliced $count wires, [llength $changed] of them changed."

# Check and save
if {![design_is_routed]} {
  utl::error FLW 1003 "The patched database has unrouted nets."
}
if {[check_antennas]} {
  utl::error FLW 1004 "The patch breaks the antenna rules."
}
write_db $::env(ECO_OUTPUT)
