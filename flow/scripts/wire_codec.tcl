# Wire copy by opcodes

# Write a net's wire as a list of steps that name layers, vias and pins, so
# that another session can build the same wire in its own database
proc wire_steps {net} {
  set steps {}
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire

  # The decoder gives no rectangle offsets to Tcl: read them from the raw
  # entries, an opcode followed by three operands
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  while {1} {
    set op [$decoder next]
    switch -- $op \
      $odb::dbWireDecoder_END_DECODE {
        break
      } $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend steps [list rule [[$decoder getRule] getName]]
      } default {
        utl::error FLW 995 "Unknown wire opcode $op on [$net getName]."
      }
  }
  return $steps
}

# Build a net's wire from such steps
proc build_wire {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach step $steps {
    set args [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args id layer type
        $encoder newPath [dict get $junctions $id] $type
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $args id layer type
        $encoder newPathVirtualWire [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $args x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args name id
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 996 "No technology via $name."
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      via {
        lassign $args name id
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 997 "No block via $name."
        }
        dict set junctions $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      rule {
        utl::error FLW 998 "Non-default rule [lindex $args 0] on [$net getName] is not copied."
      }
    }
  }
  $encoder end
  return $wire
}

# The rectangles that a wire adds at its points, which the path iterator
# leaves out, as layer and box
proc wire_rects {net} {
  set boxes {}
  set wire [$net getWire]
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets 0] left bottom right top
      set offsets [lrange $offsets 1 end]
      lappend boxes [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
        [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  return $boxes
}
