source /opt/signoff/sdc.tcl

# clocks
create_clock -name shift_clk -period 40.0 [get_ports shift_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock-path slew, a tenth of the core period
set_max_transition -clock_path 0.75 [all_clocks]

# shift mode, with both clock roots on the shift clock
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the test protocol parks the functional clocks low for the whole shift
set_case_analysis 0 [get_ports {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# scan chains
set shift [at_mean_arrival shift_clk]
set_input_delay {*}$shift -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets against the shift clock
set spine_inputs [get_ports {slice_data[*] slice_valid slice_last frame_start frame_data_set[*] frame_wrap[*] frame_length[*]}]
set spine_outputs [get_ports {slice_credit frame_ready}]
set_input_delay {*}$shift -max 2.5 $spine_inputs
set_input_delay {*}$shift -min 0.0 $spine_inputs
set_output_delay {*}$shift -max 2.5 $spine_outputs
set_output_delay {*}$shift -min 0.0 $spine_outputs
set_input_delay {*}$shift -max 4.9 [get_ports {chan_ready[*]}]
set_input_delay {*}$shift -min 0.0 [get_ports {chan_ready[*]}]
set_output_delay {*}$shift -max 4.85 [get_ports {chan_data[*] chan_valid[*]}]
set_output_delay {*}$shift -min 0.0 [get_ports {chan_data[*] chan_valid[*]}]
set_input_delay {*}$shift -max 16.0 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$shift -min 0.0 [get_ports {ring_in[*] ring_in_frame}]
set_output_delay {*}$shift -max 16.0 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$shift -min 0.0 [get_ports {ring_out[*] ring_out_frame}]

# the tester holds both resets through the top's bypass, asynchronous to the shift clock, so they keep a
# bound of one core period and no removal check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# group_id is a strap that the top ties, so only a loose bound is kept on it
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {group_id[*]}]
set_false_path -hold -from [get_ports {group_id[*]}]
