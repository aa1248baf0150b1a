create_clock -name test_clk -period 10.0 [get_ports test_clk]
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} [get_pins u_phase_buf0/X]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} [get_pins u_phase_buf1/X]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} [get_pins u_phase_buf2/X]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} [get_pins u_phase_buf3/X]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

set_input_delay -clock shift_clk0 -max 16.0 [get_ports scan_in]
set_input_delay -clock shift_clk0 -min 0.0 [get_ports scan_in]
set_output_delay -clock shift_clk3 -max 16.0 [get_ports scan_out]
set_output_delay -clock shift_clk3 -min 0.0 [get_ports scan_out]
