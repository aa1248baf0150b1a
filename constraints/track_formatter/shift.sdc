source /opt/signoff/sdc.tcl

# clocks
create_clock -name test_clk -period 10.0 [get_ports test_clk]
# the divider's four phases, taken after their buffers since the tree builder can't start at a flop output
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} [get_pins u_shift_divider/u_phase_buf0/X]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} [get_pins u_shift_divider/u_phase_buf1/X]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} [get_pins u_shift_divider/u_phase_buf2/X]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} [get_pins u_shift_divider/u_phase_buf3/X]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock-path slew, a tenth of the core period
set_max_transition -clock_path 0.75 [all_clocks]

# shift mode, with every clock root on a shift phase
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

# bits first to last of a bus
proc bus_bits {name first last} {
  set bits {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return [get_ports $bits]
}

# scan chains, the top's own and group 0's on phase 0, group g's on phase g
set phase(0) [at_mean_arrival shift_clk0]
set phase(1) [at_mean_arrival shift_clk1]
set phase(2) [at_mean_arrival shift_clk2]
set phase(3) [at_mean_arrival shift_clk3]
set_input_delay {*}$phase(0) -max 16.0 [bus_bits scan_in 0 7]
set_input_delay {*}$phase(0) -min 0.0 [bus_bits scan_in 0 7]
set_output_delay {*}$phase(0) -max 16.0 [bus_bits scan_out 0 7]
set_output_delay {*}$phase(0) -min 0.0 [bus_bits scan_out 0 7]
foreach group {1 2 3} {
  set first [expr {4 * $group + 4}]
  set_input_delay {*}$phase($group) -max 16.0 [bus_bits scan_in $first [expr {$first + 3}]]
  set_input_delay {*}$phase($group) -min 0.0 [bus_bits scan_in $first [expr {$first + 3}]]
  set_output_delay {*}$phase($group) -max 16.0 [bus_bits scan_out $first [expr {$first + 3}]]
  set_output_delay {*}$phase($group) -min 0.0 [bus_bits scan_out $first [expr {$first + 3}]]
}

# the tester holds chan_ready through the shift, since with scan_en high no flop takes it; it feeds only the
# groups' lanes, and a group's phase reaches only its own clock pin at the top, so an input budget against that
# phase would miss the group's hold time by its insertion delay (0.8 ns)
set_case_analysis 0 [get_ports {chan_ready[*]}]

# other functional inputs keep their functional budgets against the phase of the logic behind them
set_input_delay {*}$phase(0) -max 2.7 [get_ports {cw_data[*] cw_valid}]
set_input_delay {*}$phase(0) -min 0.0 [get_ports {cw_data[*] cw_valid}]
set_input_delay {*}$phase(0) -max 16.0 [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$phase(0) -min 0.0 [get_ports {ring_in[*] ring_in_frame}]

# functional outputs keep their functional budgets against the phase of the logic behind them
set_output_delay {*}$phase(0) -max 2.7 [get_ports cw_ready]
set_output_delay {*}$phase(0) -min 0.0 [get_ports cw_ready]
set_output_delay {*}$phase(3) -max 16.0 [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$phase(3) -min 0.0 [get_ports {ring_out[*] ring_out_frame}]
foreach group {0 1 2 3} {
  set outputs [concat [bus_bits chan_valid [expr {8 * $group}] [expr {8 * $group + 7}]] \
    [bus_bits chan_data [expr {32 * $group}] [expr {32 * $group + 31}]]]
  set_output_delay {*}$phase($group) -max 4.0 $outputs
  set_output_delay {*}$phase($group) -min 0.0 $outputs
}

# the tester holds both resets through the bypass, asynchronous to the shift phases, so they keep a bound of
# one core period and no removal check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
