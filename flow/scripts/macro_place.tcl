# Lane macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the row banks by master, then lane and bank by instance name
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane.*u_bank(\d)\.u_macro$} $name -> lane bank]} {
    utl::error FLW 901 "Macro $name is not a lane's bank."
  }
  if {[dict exists $banks $lane,$bank]} {
    utl::error FLW 902 "Lane $lane has two macros for bank $bank."
  }
  dict set banks $lane,$bank $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 903 "Found [dict size $banks] lane macros, expected 8."
}

set master [[dict get $banks 0,0] getMaster]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]

# Sizes of the lane array
lassign $::env(MACRO_PLACE_HALO) halo
# The column channel carries the write bus to both lane rows. At 60 um it
# held about 110 upright nets and sent 32 write bus bits round the east end
# of the array (run r14), so it is twice that.
set column_gap 120.0
set north_strip 180.0
set lane_gap [expr {2 * $halo}]
set bottom_gap $halo
set lane_channel [expr {($core_y1 - $core_y0 - $north_strip - $lane_gap - $bottom_gap \
  - 4 * $macro_h) / 2}]
utl::info FLW 904 [format "Lane channel %.2f um, north strip %.2f um, lane array %.2f um wide." \
  $lane_channel $north_strip [expr {2 * $macro_w + $column_gap + 2 * $halo}]]

# Place each lane: bank 0 upright above its channel, bank 1 mirrored below it,
# so both face their pins to the channel. Lanes 0 and 1 form the upper row.
set site_w 0.48
set row_h 3.78
foreach key [lsort [dict keys $banks]] {
  lassign [split $key ,] lane bank
  set column [expr {$lane % 2}]
  set lane_row [expr {$lane / 2}]
  set x [expr {$core_x0 + $halo + $column * ($macro_w + $column_gap)}]
  set bank0_top [expr {$core_y1 - $north_strip \
    - $lane_row * (2 * $macro_h + $lane_channel + $lane_gap)}]
  if {$bank == 0} {
    set y [expr {$bank0_top - $macro_h}]
    set orient R0
  } else {
    set y [expr {$bank0_top - 2 * $macro_h - $lane_channel}]
    set orient MX
  }

  # Snap down to the site and row grid
  set x [expr {floor($x / $site_w) * $site_w}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_h) * $row_h}]

  set inst [dict get $banks $key]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 905 [format "Lane %d bank %d %s at (%.2f, %.2f) %s" $lane $bank [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}
