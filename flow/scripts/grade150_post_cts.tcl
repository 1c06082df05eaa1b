# Row bank clock branches

set block [ord::get_db_block]
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set first_cycle_goal $::env(GRADE_FIRST_CYCLE_SLACK)

# Time the built tree with the fitted wire values
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# Find each lane's banks and the registers that take their A_DOUT through
# buffers alone
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane/u_bank(\d)\.u_macro$} [$inst getName] -> lane bank]} {
    utl::error FLW 960 "Macro [$inst getName] belongs to no lane."
  }
  dict set lanes $lane bank$bank $inst
}
if {[dict size $lanes] != 4} {
  utl::error FLW 961 "Found row banks of [dict size $lanes] lanes, expected 4."
}

proc read_data_registers {macros} {
  set found {}
  set nets {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Return the clock nets above a register's clock pin, nearest first, up to
# clk_core or a clock gate's output
proc clock_ancestors {register} {
  set found {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend found $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Centre of a pin in um
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Look up pins one name at a time, since a list of escaped names matches
# nothing
proc sta_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

# Return the first cycle's worst slack, the least at the read-data
# registers' D pins, which only A_DOUT reaches, and the later bank clock
# arrival. find_timing_paths from the new branch stopped the flow with a
# segmentation fault.
proc first_cycle {clock_pins data_pins} {
  set slack 1e9
  foreach pin $data_pins {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  set launch 0.0
  foreach pin $clock_pins {
    set launch [expr {max($launch, [get_property $pin arrival_max_rise])}]
  }
  if {$slack > 1e8 || $launch <= 0.0} {
    utl::error FLW 962 "No first cycle timing from [llength $clock_pins] bank clocks."
  }
  return [list $slack $launch]
}

# Order tap candidates by their driver's arrival, latest first
proc compare_arrival {candidates left right} {
  set difference [expr {[lindex [dict get $candidates $right] 1] - [lindex [dict get $candidates $left] 1]}]
  expr {$difference > 0 ? 1 : ($difference < 0 ? -1 : 0)}
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# A sg13g2_buf_8 repeater's delay with its wire, for predicting a tap's bank
# clock before it is tried
set repeater_delay 0.15

# Connect a tap to the branch buffer's input, through a repeater halfway when
# the tap's driver is over 300 um away, and return the repeater or ""
proc connect_tap {lane input net tap_x tap_y branch_x branch_y} {
  set block [ord::get_db_block]
  set distance [expr {abs($tap_x - $branch_x) + abs($tap_y - $branch_y)}]
  if {$distance <= 300} {
    $input connect $net
    return ""
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_bank_lane${lane}_tap]
  $repeater setLocation [ord::microns_to_dbu [expr {($tap_x + $branch_x) / 2}]] \
    [ord::microns_to_dbu [expr {($tap_y + $branch_y) / 2}]]
  $repeater setPlacementStatus PLACED
  set middle [odb::dbNet_create $block clk_bank_lane${lane}_tap]
  $middle setSigType CLOCK
  [$repeater findITerm X] connect $middle
  $input connect $middle
  [$repeater findITerm A] connect $net
  return $repeater
}
set branch_table {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set macros [list [dict get $lanes $lane bank0] [dict get $lanes $lane bank1]]
  set registers [read_data_registers $macros]
  if {[llength $registers] != 96} {
    utl::error FLW 963 "Lane $lane has [llength $registers] read-data registers, expected 96."
  }

  # Mean clock arrival at the read-data registers
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
  }
  set register_arrival [expr {$total / [llength $registers]}]

  # Branch buffer halfway between the two clock pins
  set clock_iterms [lmap macro $macros {$macro findITerm A_CLK}]
  lassign [pin_location [lindex $clock_iterms 0]] x0 y0
  lassign [pin_location [lindex $clock_iterms 1]] x1 y1
  set branch_x [expr {($x0 + $x1) / 2}]
  set branch_y [expr {($y0 + $y1) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_lane$lane]
  $buffer setLocation [ord::microns_to_dbu $branch_x] [ord::microns_to_dbu $branch_y]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clk_bank_lane$lane]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach iterm $clock_iterms {
    $iterm connect $branch
  }
  set input [$buffer findITerm A]

  # Tap candidates: the ungated clock nets above the lane's read-data
  # registers with room for one more load under the fanout limit of 8. A tap
  # driven more than 300 um from the branch buffer reaches it through a
  # repeater halfway, and none is taken beyond 700 um.
  set candidates [dict create]
  foreach register $registers {
    foreach net [clock_ancestors $register] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= 8} {
        continue
      }
      lassign [pin_location $driver] dx dy
      set distance [expr {abs($dx - $branch_x) + abs($dy - $branch_y)}]
      if {$distance <= 700} {
        dict set candidates [$net getName] [list $net [get_property [sta_pins [list [[$driver getInst] getName]/X]] arrival_max_rise] \
          $dx $dy $distance]
      }
    }
  }
  if {![dict size $candidates]} {
    utl::error FLW 964 "Lane $lane has no clock net to tap for its row banks."
  }

  # Try the tap with the latest driver first. Its bank clock gives the
  # branch's own delay and the latest bank clock that keeps the goal, and
  # the taps whose predicted bank clock is about that or earlier follow,
  # latest first. The first that keeps the goal gives about the latest bank
  # clock that does, and every other path into the banks gains from a later
  # one.
  set clock_pins [sta_pins [lmap macro $macros {string cat [$macro getName] /A_CLK}]]
  set data_pins [sta_pins [lmap register $registers {string cat [$register getName] /D}]]
  set order [lsort -command [list compare_arrival $candidates] [dict keys $candidates]]
  set trials {}
  set chosen ""
  set branch_delay ""
  while {[llength $order]} {
    set name [lindex $order 0]
    set order [lrange $order 1 end]
    lassign [dict get $candidates $name] net driver_arrival dx dy distance
    set repeater [connect_tap $lane $input $net $dx $dy $branch_x $branch_y]
    estimate_parasitics -placement
    lassign [first_cycle $clock_pins $data_pins] slack arrival
    utl::info FLW 965 [format "Lane %d tap %s (%.0f um%s): bank clock %.3f ns, first cycle %.3f ns" $lane $name \
      $distance [expr {$repeater eq "" ? "" : ", through a repeater"}] $arrival $slack]
    lappend trials [list $name $slack $arrival]
    if {$slack >= $first_cycle_goal} {
      set chosen [list $name $slack $arrival]
      break
    }
    $input disconnect
    if {$repeater ne ""} {
      set middle [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $middle
    }
    if {$branch_delay eq ""} {
      set branch_delay [expr {$arrival - $driver_arrival - ($distance > 300 ? $repeater_delay : 0.0)}]
      set latest [expr {$arrival - ($first_cycle_goal - $slack)}]
      set predicted {}
      foreach other $order {
        lassign [dict get $candidates $other] - other_arrival - - other_distance
        set bank_clock [expr {$other_arrival + $branch_delay + ($other_distance > 300 ? $repeater_delay : 0.0)}]
        if {$bank_clock <= $latest + 0.03} {
          lappend predicted [list $other $bank_clock]
        }
      }
      set order [lmap item [lsort -real -index 1 -decreasing $predicted] {lindex $item 0}]
    }
  }

  # Without a tap that keeps the goal, take the best one again
  if {$chosen eq ""} {
    set chosen [lindex [lsort -real -index 1 -decreasing $trials] 0]
    utl::warn FLW 966 [format "Lane %d: no tap leaves the first cycle %.2f ns; the best leaves %.3f ns." \
      $lane $first_cycle_goal [lindex $chosen 1]]
    lassign [dict get $candidates [lindex $chosen 0]] net driver_arrival dx dy distance
    connect_tap $lane $input $net $dx $dy $branch_x $branch_y
  }
  lassign $chosen name slack arrival
  lappend branch_table [list $lane $name $register_arrival $arrival $slack]
}

# Report the branches: skew is the read-data registers' mean arrival less
# the bank clock
estimate_parasitics -placement
foreach row $branch_table {
  lassign $row lane name register_arrival arrival slack
  utl::info FLW 967 [format "BRANCH lane %d tap %s registers %.3f ns banks %.3f ns skew %.3f ns first cycle %.3f ns" \
    $lane $name $register_arrival $arrival [expr {$register_arrival - $arrival}] $slack]
}

# ISP ready branch: the registers that m_isp_tready reaches take their clock
# through GRADE_ISP_STAGES buffers below their own leaf, since the port's
# budget leaves them too little of the period (Clocking, in the
# specification). They drive the m_isp_ outputs, whose budget has the room.
set isp_registers {}
set nets [list [[$block findBTerm m_isp_tready] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend isp_registers $inst
      }
    } elseif {![regexp {lgcp|^RM_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set isp_registers [lsort -unique $isp_registers]
if {![llength $isp_registers]} {
  utl::error FLW 970 "Found no registers behind m_isp_tready."
}
set groups [dict create]
foreach register $isp_registers {
  dict lappend groups [[[$register findITerm CLK] getNet] getName] $register
}
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set group_index 0
dict for {leaf members} $groups {
  set driver_net [$block findNet $leaf]
  for {set stage 0} {$stage < $::env(GRADE_ISP_STAGES)} {incr stage} {
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_isp_${group_index}_$stage]
    set x 0
    set y 0
    foreach register $members {
      set x [expr {$x + [[$register getBBox] xMin]}]
      set y [expr {$y + [[$register getBBox] yMin]}]
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_isp_${group_index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set driver_net $net
  }
  foreach register $members {
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $driver_net
  }
  incr group_index
}
estimate_parasitics -placement
set added 0.0
set capture 1e9
foreach register $isp_registers {
  set added [expr {max($added, [get_property [get_pins [$register getName]/CLK] arrival_max_rise])}]
  set capture [expr {min($capture, [get_property [get_pins [$register getName]/D] slack_max])}]
}
utl::info FLW 971 [format "ISP branch: %d registers on %d leaves, %d stages, latest clock %.3f ns, ready paths %.3f ns before repair" \
  [llength $isp_registers] $group_index $::env(GRADE_ISP_STAGES) $added $capture]
global_connect

# Release 1.1's repair after the tree
source [file join [file dirname [info script]] post_cts.tcl]

# Remove repair's chains of single-fanout rebuffer cells, which it strings
# on side paths and then fails on, and repair setup again without
# rebuffering, then hold
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set after_rebuffer [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
  set before_rebuffer [expr {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]}]
  if {[llength $loads] == 1 && ($after_rebuffer || $before_rebuffer)} {
    lappend chained [get_full_name [get_cells [$inst getName]]]
  }
}
utl::info FLW 972 "Removing [llength $chained] rebuffer cells in single-fanout chains."
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone,split"
  source [file join [file dirname [info script]] address_nets.tcl]
  hold_address_nets 1
  repair_timing_helper -hold
  hold_address_nets 0
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
