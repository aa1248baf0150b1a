# the kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks
# repeaters every 100 um put a dozen buffers in each path, and 400 um took the latency from 3.1 to 2.7 ns
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_buffer_distance 400
set clock_tree_options {}
set clock_port_buffers {}

# the set buffer's clock pins join the tree after it is built, one buffer below the root, so that the
# registers that launch into the SRAMs are clocked later than the SRAMs (the SRAM's input hold)
set early_clock_pins {RM_IHPSG13_1P_256x64_c2_bm_bist A_CLK}

set ring_delay_cell sg13g2_dlygate4sd3_1
set ring_delay_step 0.3
set ring_delay_limit 12

# the router's estimate and sign-off's extraction differed by a few tens of picoseconds of hold on the group,
# and every picosecond of margin costs buffers on the top's scan paths, which carry the most endpoints
set hold_margin 0.08
set eco_hold_margin 0.05
set hold_buffer_percent 10

set chain_shift_clock shift_clk0

# in shift every root carries a divider phase, so the phases are timed beside the functional clocks
# and the flow repairs hold along the chains and between the trees
proc define_shift_clocks {} {
  set phases {}
  foreach phase {0 1 2 3} {
    set output [get_pins u_shift_divider/u_phase_buf$phase/X]
    unset_case_analysis $output
    set first [expr {2 * $phase + 1}]
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
      -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] $output
    lappend phases shift_clk$phase
  }
  set_clock_uncertainty -setup 0.2 [get_clocks $phases]
  set_clock_uncertainty -hold 0.05 [get_clocks $phases]
  set_propagated_clock [get_clocks $phases]
  set_clock_groups -physically_exclusive -group [get_clocks $phases] -group [get_clocks {clk ring_clk}]

  # scan inputs feed the top's chains on phase 0 and group g's chains on phase g
  for {set bit 0} {$bit < 20} {incr bit} {
    set phase [expr {$bit < 4 ? 0 : $bit / 4 - 1}]
    set_input_delay 0.0 -clock shift_clk$phase -add_delay [get_ports "scan_in\[$bit\]"]
  }
  # scan_en holds every scan output at 0 outside shift, so the functional clocks never time them
  set_false_path -from [get_clocks {clk ring_clk}] -to [get_ports {scan_out[*]}]
}

# global-route capacity kept free by layer, Metal2 most since crowding it slows the detailed router most,
# though less than in the group, since the band between the groups carries every signal of the top; Metal3 keeps
# only 0.15, since at 0.3 the horizontal layers at the west mouth of the SRAM channel overflowed by 73 after 15 rounds,
# and 0.15 routed the same database without overflow in 25 rounds
set layer_adjustments {Metal2 0.4 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
