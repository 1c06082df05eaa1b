# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Contents of one group, as kind, master and count
set group_cells {
  nand2 sg13g2_nand2_1  3
  nor2  sg13g2_nor2_1   3
  inv   sg13g2_inv_1    3
  mux2  sg13g2_mux2_1   2
  flop  sg13g2_sdfrbp_1 2
}
set low_pins {
  nand2 {A B}
  nor2  {A B}
  inv   {A}
  mux2  {A0 A1 S}
  flop  {D SCD SCE CLK}
}
set high_pins {flop {RESET_B}}
set tie_fanout 8
set groups_per_region 3
set group_width [expr {28.0 * $dbu}]

# Find the lane banks by name, as the macro placement does
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane.*u_bank(\d)\.u_macro$} [$inst getName] -> lane bank]} {
    utl::error FLW 951 "Macro [$inst getName] is not a lane's bank."
  }
  dict set banks $lane,$bank [$inst getBBox]
}
if {[dict size $banks] != 8} {
  utl::error FLW 952 "Found [dict size $banks] lane macros, expected 8."
}
set array_x1 [$core xMin]
set array_y1 [$core yMin]
dict for {key box} $banks {
  set array_x1 [expr {max($array_x1, [$box xMax])}]
  set array_y1 [expr {max($array_y1, [$box yMax])}]
}

# Collect the row segments that cut_rows left
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [$row getOrigin] [[$row getSite] getWidth]]
}

# Return the y span of the rows that run unbroken across x0..x1 within y0..y1
proc free_span {segments x0 y0 x1 y1} {
  set low {}
  set high {}
  foreach segment $segments {
    lassign $segment sx0 sy0 sx1 sy1
    if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= $y0 && $sy1 <= $y1} {
      set low [expr {$low eq "" ? $sy0 : min($low, $sy0)}]
      set high [expr {$high eq "" ? $sy1 : max($high, $sy1)}]
    }
  }
  if {$low eq ""} {
    utl::error FLW 953 "No free row in [list $x0 $y0 $x1 $y1]."
  }
  return [list $low $high]
}

# Find the free part of each region: the lane channels between each lane's
# banks, the north strip above the array and the east strip beside it
set regions {}
for {set lane 0} {$lane < 4} {incr lane} {
  set upper [dict get $banks $lane,0]
  set lower [dict get $banks $lane,1]
  set x0 [$upper xMin]
  set x1 [$upper xMax]
  lassign [free_span $segments $x0 [$lower yMax] $x1 [$upper yMin]] y0 y1
  lappend regions [list lane$lane $x0 $y0 $x1 $y1 x]
}
lassign [free_span $segments [$core xMin] $array_y1 [$core xMax] [$core yMax]] y0 y1
lappend regions [list north [$core xMin] $y0 [$core xMax] $y1 x]

# The east strip begins where the rows beside the array begin again
set east_x0 $array_x1
foreach segment $segments {
  lassign $segment sx0 sy0 sx1 sy1
  if {$sy1 <= $array_y1 && $sx0 > $east_x0} {
    set east_x0 $sx0
  }
}
lassign [free_span $segments $east_x0 [$core yMin] [$core xMax] $array_y1] y0 y1
lappend regions [list east $east_x0 $y0 [$core xMax] $y1 y]

# Return the row segment at height y that holds x0..x1
proc row_at {segments y x0 x1} {
  foreach segment $segments {
    lassign $segment sx0 sy0 sx1 sy1
    if {$sy0 == $y && $sx0 <= $x0 && $sx1 >= $x1} {
      return $segment
    }
  }
  utl::error FLW 954 "No row at y $y holds x $x0..$x1."
}

set row_height [expr {[lindex $segments 0 3] - [lindex $segments 0 1]}]
set spares {}
set number 0

foreach region $regions {
  lassign $region region_name x0 y0 x1 y1 axis
  for {set slot 0} {$slot < $groups_per_region} {incr slot} {
    set fraction [expr {($slot + 0.5) / $groups_per_region}]
    if {$axis eq "x"} {
      set center_x [expr {round($x0 + $fraction * ($x1 - $x0))}]
      set center_y [expr {($y0 + $y1) / 2}]
    } else {
      set center_x [expr {($x0 + $x1) / 2}]
      set center_y [expr {round($y0 + $fraction * ($y1 - $y0))}]
    }
    set group [format g%02d $number]
    incr number

    # Create the gates and flops
    set members {}
    foreach {kind master_name count} $group_cells {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        lappend members [odb::dbInst_create $block $master spare_${group}_${kind}_$n] $kind
      }
    }

    # Tie the inputs, with at most tie_fanout pins on each tie cell. The tie
    # nets are named apart from their cells, because Yosys and Verilator reject
    # a netlist in which a net and an instance share a name.
    set lows {}
    set highs {}
    foreach {inst kind} $members {
      if {[dict exists $low_pins $kind]} {
        foreach pin [dict get $low_pins $kind] {
          lappend lows [$inst findITerm $pin]
        }
      }
      if {[dict exists $high_pins $kind]} {
        foreach pin [dict get $high_pins $kind] {
          lappend highs [$inst findITerm $pin]
        }
      }
    }
    foreach {kind master_name port level pins} \
        [list tielo sg13g2_tielo L_LO low $lows tiehi sg13g2_tiehi L_HI high $highs] {
      set master [$db findMaster $master_name]
      for {set n 0} {$n * $tie_fanout < [llength $pins]} {incr n} {
        set tie [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
        set net [odb::dbNet_create $block spare_${group}_${level}_$n]
        [$tie findITerm $port] connect $net
        foreach iterm [lrange $pins [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend members $tie $kind
      }
    }

    # Pack the group into rows of group_width around the spot, flops first
    set flops {}
    set others {}
    foreach {inst kind} $members {
      if {$kind eq "flop"} {
        lappend flops $inst
      } else {
        lappend others $inst
      }
    }
    set lines {}
    set line {}
    set used 0
    set planned {}
    foreach inst [concat $flops $others] {
      set width [[$inst getMaster] getWidth]
      if {$used + $width > $group_width && [llength $line]} {
        lappend lines $line
        set line {}
        set used 0
      }
      lappend line $inst
      incr used $width
    }
    lappend lines $line
    set row_y [expr {[lindex $segments 0 1] + (($center_y - [lindex $segments 0 1]) / $row_height \
      - [llength $lines] / 2) * $row_height}]
    foreach line $lines {
      set width 0
      foreach inst $line {
        incr width [[$inst getMaster] getWidth]
      }
      set left [expr {$center_x - $width / 2}]
      lassign [row_at $segments $row_y $left [expr {$left + $width}]] sx0 sy0 sx1 sy1 orient origin site
      set left [expr {[lindex $origin 0] + (($left - [lindex $origin 0]) / $site) * $site}]
      foreach inst $line {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        lappend planned $inst [list $left $row_y]
        incr left [[$inst getMaster] getWidth]
      }
      incr row_y $row_height
    }

    foreach {inst kind} $members {
      lappend spares [list $inst $kind [dict get $planned $inst]]
    }
    utl::info FLW 955 [format "Spare group %s in %s at (%.2f, %.2f), %d cells" $group $region_name \
      [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] [expr {[llength $members] / 2}]]
  }
}

# Legalize with the rest of the design, then hold the spares in place. The
# flops stay touchable, since the clock tree builder stops on a dont_touch
# register (ODB-0370).
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set moved 0
foreach spare $spares {
  lassign $spare inst kind spot
  $inst setPlacementStatus FIRM
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1]))}]
}
utl::info FLW 956 [format "Placed %d spare cells in %d groups, moved at most %.2f um by legalization" \
  [llength $spares] $number [expr {$moved / double($dbu)}]]
