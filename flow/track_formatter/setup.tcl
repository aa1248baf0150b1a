set design track_formatter
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_libs {track_group}
set blackboxes {track_group}
set sdc_file $::env(SDC_FILE)

set clock_period_ns 7.5
set top_signal_layer TopMetal1
set hierarchy_keep_cost 2000
set free_inputs {scan_en test_mode}
set place_density 0.5
set scan_chains 4
# every chain ends on a clk flop, so the top's crossings see no ring_clk scan output
set scan_end_clock clk
set unscanned_instances {u_shift_divider/*}

# fix stage: the slow corner's capacitance 3% over the sign-off's maximum RC, since a net 1 fF under 300 fF there ended
# 1 fF over it (column[22]); register clock pins buffered from 0.16 ns of slow slew, since 0.2 ns left three at 153 ps
# against the sign-off's 150 ps at the typical corner; and the hold endpoints that the repair leaves short given delay
# cells, since one group scan input kept 0.075 ns short (all in the build of commit 8c22412)
set fix_slow_scale 1.15
set fix_clock_pin_slew 0.16
set fix_hold_rounds 4

# post stage: a register clock pin over the threshold keeps its own buffer beside it, as in release 1.4, since the
# top's leaves run along long rows of registers and a stronger leaf would move every register on them
set post_clock_pin_upsize 0

# each reset bypass multiplexer drives its reset pins through a tree at the kit's fanout limit of 8, with buf_4
# leaves, buf_8 branches and a buf_16 root beside a mux2_2
set reset_tree {8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_mux2_2}
