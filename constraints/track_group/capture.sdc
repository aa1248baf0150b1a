source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock-path slew, a tenth of the core period
set_max_transition -clock_path 0.75 [all_clocks]

# capture mode, with the functional clocks at speed and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# with scan_en low the top's divider lets every phase fall within two test_clk periods, so the shift clock rests low
set_case_analysis 0 [get_ports shift_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# slices and frame strobe, budgeted as in functional mode
set core [at_mean_arrival clk]
set spine_inputs [get_ports {slice_data[*] slice_valid slice_last frame_start frame_data_set[*] frame_wrap[*] frame_length[*]}]
set spine_outputs [get_ports {slice_credit frame_ready}]
set_input_delay {*}$core -max 2.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs
set_output_delay {*}$core -max 2.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

# write channel, budgeted as in functional mode
set_input_delay {*}$core -max 4.9 [get_ports {chan_ready[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {chan_ready[*]}]
set_output_delay {*}$core -max 4.85 [get_ports {chan_data[*] chan_valid[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {chan_data[*] chan_valid[*]}]

# scan ports
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# in test mode both resets come straight from the tester's pins through the top's bypass, asynchronous to
# every clock, so they keep a bound of one core period and no removal check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# group_id is a strap that the top ties, so only a loose bound is kept on it
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {group_id[*]}]
set_false_path -hold -from [get_ports {group_id[*]}]

# ring and core clocks are asynchronous and meet only at the toggle synchronizers and their held words,
# and one core period keeps each held word settled before the other side loads it, two or three synchronizer
# stages later
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
