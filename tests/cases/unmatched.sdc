# Bad input for flow/scripts/check_place.tcl: a delay on a port that does not exist
create_clock -name clk_core -period 7.52 [get_ports clk_core]
set_input_delay -clock clk_core 3.0 [get_ports s_depth_tdata_typo]
