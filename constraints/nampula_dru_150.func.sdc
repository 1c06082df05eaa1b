# Nampula-DRU 150 MHz grade, function mode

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

# Function: the reset synchronizer is in use, not its test bypass
set_case_analysis 0 [get_ports test_mode]
# Function: no scan shift, so the clock gates and flops take their own inputs
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Row bank outputs
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 under a pF
# unit, which no load meets. Hold the pins to 0.064 pF (64 fF) here instead.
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
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the two-stage
# synchronizer, so it has no input delay. The bound keeps the path to the
# synchronizer and the reset tree within one period, and hold has no meaning.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
