# Nampula-DRU 150 MHz grade, flow constraints

# Core clock
create_clock -name clk_core -period 6.667 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en and test_mode stay free here, unlike in the sign-off modes, so that
# shift paths get hold repair and the reset bypass is timed with the rest.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transitions
# Hold every net to 1.0 ns, well under the kit's 2.5 ns, so that placement
# and repair buffer long nets before routing. The sign-off modes keep the
# kit's limit.
set_max_transition 1.0 [current_design]

# Row bank outputs
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 under a pF
# unit, which no load meets. Sign-off holds the pins to 64 fF by this line.
# OpenROAD's repair takes no pin limit from an SDC, so the flow reads its
# limit from the SRAM views that the Makefile writes (42 fF, below 64 fF to
# allow for the estimate).
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Depth stream
set depth_in [get_ports {s_depth_tdata[*] s_depth_tuser[*] s_depth_tlast s_depth_tvalid}]
set_input_delay {*}$outside -max 3.0 $depth_in
set_input_delay {*}$outside -min 0.0 $depth_in
set_output_delay {*}$outside -max 3.0 [get_ports s_depth_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_depth_tready]

# Color pulses
set color_in [get_ports {color_frame color_line}]
set_input_delay {*}$outside -max 3.4 $color_in
set_input_delay {*}$outside -min 0.0 $color_in

# ISP stream
set isp_out [get_ports {m_isp_tdata[*] m_isp_tuser m_isp_tlast m_isp_tvalid}]
set_output_delay {*}$outside -max 4.9 $isp_out
set_output_delay {*}$outside -min 0.0 $isp_out
set_input_delay {*}$outside -max 4.9 [get_ports m_isp_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_isp_tready]

# Test ports
# Sign-off times scan_en and test_mode only in scan mode, where they have
# 20 ns of the 40 ns period. Their setup budget here starts at the mean
# arrival, so that repair leaves the clock gates' test enables alone and
# still holds them to a full fast period.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the two-stage
# synchronizer, so it has no input delay. The bound keeps the path to the
# synchronizer and the reset tree behind the test bypass within one period,
# and hold has no meaning.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
