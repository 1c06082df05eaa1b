# Route the patch's nets and nothing else

# The router moves neighbouring nets and clock trunks whatever their wire
# type, so this scratch session, read from the patched DEF, holds every other
# routed net as special wiring of its own shapes, routes the patch, and writes
# the patch's wires for the splice. The same steps on the database end in a
# crash after detailed routing. Held nets that the remaining violations name
# are written to ECO_BLOCKING, and the next round routes them again whole
# with the patch (ECO_NETS lists one or more files of nets).
# Set ECO_DEF, ECO_LEFS, ECO_NETS, ECO_WIRES, ECO_BLOCKING, ECO_ROUTE_ITERATIONS
# and the routing layers.
foreach name {ECO_DEF ECO_LEFS ECO_NETS ECO_WIRES ECO_BLOCKING ECO_ROUTE_ITERATIONS
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set."
  }
}
source [file join [file dirname [file normalize [info script]]] wire_codec.tcl]
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set patch [dict create]
foreach file $::env(ECO_NETS) {
  set in [open $file]
  foreach name [split [string trim [read $in]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 981 "No patch net $name."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set patch $name $net
  }
  close $in
}
utl::info FLW 985 "Routing [dict size $patch] nets."

# Hold the other nets as special wiring
set held [dict create]
set shape_count 0
foreach net [$block getNets] {
  if {[dict exists $patch [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
  }
  foreach box [wire_rects $net] {
    odb::dbSBox_create $swire {*}$box NONE
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held [$net getName] $net
}
utl::info FLW 982 "Holding [dict size $held] nets as $shape_count special shapes."

# Route, and list the held nets that the remaining violations name
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
set report [file rootname $::env(ECO_WIRES)]_drc.rpt
detailed_route -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $report
set blocking {}
set violations 0
set in [open $report]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    incr violations
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $held $name] && $name ni $blocking} {
        lappend blocking $name
      }
    }
  }
}
close $in
set out [open $::env(ECO_BLOCKING) w]
puts -nonewline $out [join [lsort $blocking] \n]
close $out
utl::info FLW 984 "$violations violations, [llength $blocking] held nets among them: $blocking"
if {$violations} {
  utl::error FLW 986 "The patch's routing keeps $violations violations ($report)."
}

# Write the patch's wires and the freed nets
set out [open $::env(ECO_WIRES) w]
dict for {name net} $patch {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 987 "Patch net $name has no wire."
  }
  puts $out [list $name [wire_steps $net]]
}
close $out
utl::info FLW 988 "Wrote [dict size $patch] wires."
