# Nampula-DRU 150 MHz grade, scan mode

# Core clock at the tester's shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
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

# Scan: rst_n reaches the registers through the synchronizer's bypass.
# scan_en stays free, so shift and capture are timed in one mode.
set_case_analysis 1 [get_ports test_mode]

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

# Every port but the clock and the reset, half a period each way
set timed_in [get_ports {s_depth_tdata[*] s_depth_tuser[*] s_depth_tlast s_depth_tvalid color_frame color_line m_isp_tready scan_en test_mode scan_in[*]}]
set timed_out [get_ports {s_depth_tready m_isp_tdata[*] m_isp_tuser m_isp_tlast m_isp_tvalid scan_out[*]}]
set_input_delay {*}$outside -max 20.0 $timed_in
set_input_delay {*}$outside -min 0.0 $timed_in
set_output_delay {*}$outside -max 20.0 $timed_out
set_output_delay {*}$outside -min 0.0 $timed_out

# Reset
# rst_n stays asynchronous under test. Through the bypass it clears every
# register, so the bound keeps the whole reset tree within one functional
# period, as the flow builds it, and hold has no meaning.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
