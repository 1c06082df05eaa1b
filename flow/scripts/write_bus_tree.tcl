# Write bus repeaters

# Each bit of the row writer's bus (wr_en, wr_bank, wr_addr, wr_data) drives
# the second-hop register of every lane. Left to the resizer, the bit was one
# net from the writer to all four lane channels, and the router took half the
# bits round the east end of the lane array (1,930 um, 399 fF, run r14). Give
# each bit one repeater for each lane row, placed in the column channel level
# with that row's lane channel, so that no segment spans more than one row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell sg13g2_buf_4
set repeater_master [[ord::get_db] findMaster $repeater_cell]
if {$repeater_master eq "NULL"} {
  utl::error FLW 940 "No master $repeater_cell."
}

# Find the lane rows and the column channel from the row banks
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane.*u_bank(\d)\.u_macro$} [$inst getName] -> lane bank]} {
    utl::error FLW 941 "Macro [$inst getName] is not a lane's bank."
  }
  set box [$inst getBBox]
  set row [expr {$lane / 2}]
  set column [expr {$lane % 2}]
  dict lappend rows $row [$box yMin] [$box yMax]
  dict set edges $column,$bank [list [$box xMin] [$box xMax]]
}
if {[dict size $rows] != 2} {
  utl::error FLW 942 "Found [dict size $rows] lane rows, expected 2."
}

# Each lane channel lies between the row's two banks, so its centre is the
# mean of the row's inner bank edges
set channel_x [expr {([lindex [dict get $edges 0,0] 1] + [lindex [dict get $edges 1,0] 0]) / 2}]
foreach row {0 1} {
  set ys [lsort -integer -unique [dict get $rows $row]]
  dict set channel_y $row [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]
  utl::info FLW 943 [format "Lane row %d repeaters at (%.2f, %.2f) um." $row \
    [expr {$channel_x / double($dbu)}] [expr {[dict get $channel_y $row] / double($dbu)}]]
}

# Split each bus bit by lane row. The bits are found from the lanes' side,
# since synthesis merges some writer registers with equal ones (wr_bank with
# done_bank1).
set added 0
set bits 0
foreach net [$block getNets] {
  set driver ""
  set by_row [dict create]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[[$iterm getMTerm] getName] eq "D"
              && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/write_} $name -> lane]} {
      dict lappend by_row [expr {$lane / 2}] $iterm
    }
  }
  if {![string match {u_row_writer.*} $driver] || [dict size $by_row] == 0} {
    continue
  }
  incr bits
  dict for {row loads} $by_row {
    set base "wbus_[string map {\\ {} [ _ ] _ . _ $ _} [$net getName]]_row$row"
    set repeater [odb::dbInst_create $block $repeater_master $base]
    set output [odb::dbNet_create $block ${base}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $repeater setLocation [expr {int($channel_x)}] [expr {int([dict get $channel_y $row])}]
    $repeater setPlacementStatus PLACED
    incr added
  }
}

# The bus is 58 bits wide
if {$bits != 58} {
  utl::error FLW 944 "Found $bits write bus bits with lane loads, expected 58."
}
utl::info FLW 945 "Added $added write bus repeaters on $bits bits."
global_connect
