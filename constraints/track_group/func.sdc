source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock-path slew, a tenth of the core period
set_max_transition -clock_path 0.75 [all_clocks]

# functional mode, with the scan enable and test mode held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the top's divider holds every shift phase low while test_mode is low
set_case_analysis 0 [get_ports shift_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# slices, frame strobe and core reset
# the inputs come from the top's repeater registers beside these pins and the outputs go to its credit and
# frame registers, so the outside share is a clock-to-output, a short wire and the skew between the two trees,
# given 2.5 ns of the 7.5 ns period to leave 4.8 ns inside after uncertainty
set core [at_mean_arrival clk]
set spine_inputs [get_ports {slice_data[*] slice_valid slice_last frame_start frame_data_set[*] frame_wrap[*] frame_length[*] rst_n}]
set spine_outputs [get_ports {slice_credit frame_ready}]
set_input_delay {*}$core -max 2.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs
set_output_delay {*}$core -max 2.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

# write channel, wired to the top's ports through a port buffer and a hold cell, so each budget is the top's
# 4.0 ns plus that path at the slow corner on the routed top
set_input_delay {*}$core -max 4.9 [get_ports {chan_ready[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {chan_ready[*]}]
set_output_delay {*}$core -max 4.85 [get_ports {chan_data[*] chan_valid[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {chan_data[*] chan_valid[*]}]

# scan ports, idle here but wired straight to the top's ports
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

# ring reset, from the top's ring reset register
# it also reaches the core end of every handshake within the 7.5 ns crossing bound, through a synchronizer in
# each configuration crossing and a reset synchronizer in each status crossing, so it takes the spine's 2.5 ns
# rather than the ring's 16 ns
set_input_delay {*}$ring -max 2.5 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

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
