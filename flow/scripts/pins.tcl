# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Find the channel between the macro columns and the lane array's east edge
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set spans [lsort -real -index 0 $spans]
set west_column_end [lindex $spans 0 1]
set east_column_start [lindex $spans end 0]
set array_east [lindex $spans end 1]
if {$east_column_start <= $west_column_end} {
  utl::error FLW 911 "No channel between the macro columns; place the macros first."
}
set channel [format "%.2f-%.2f" $west_column_end $east_column_start]
set east_strip [format "%.2f-%.2f" [expr {$array_east + 20}] [expr {$core_x1 - 20}]]
set north_strip [format "%.2f-%.2f" [expr {$core_x0 + 20}] $array_east]

# Depth stream on the north edge, over the north strip
set_io_pin_constraint -region top:$north_strip -group -order -pin_names [get_ports {
  s_depth_tdata[*] s_depth_tuser[*] s_depth_tlast s_depth_tvalid s_depth_tready}]

# ISP stream and color pulses on the east edge
set_io_pin_constraint -region right:* -group -order -pin_names [get_ports {
  m_isp_tdata[*] m_isp_tuser m_isp_tlast m_isp_tvalid m_isp_tready}]
set_io_pin_constraint -region right:* -pin_names [get_ports {color_frame color_line}]

# Clock and reset at the mouth of the column channel, where the tree starts
set_io_pin_constraint -region bottom:$channel -pin_names [get_ports {clk_core rst_n}]

# Test ports on the south edge under the east strip
set_io_pin_constraint -region bottom:$east_strip -pin_names [get_ports {
  scan_en test_mode scan_in[*] scan_out[*]}]
