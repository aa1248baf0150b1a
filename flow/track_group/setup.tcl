set design track_group
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_libs {}
set blackboxes {}
set sdc_file $::env(SDC_FILE)

set clock_period_ns 7.5
set utilization 0.53
set aspect_ratio 0.5
set cell_growth 1.32
set top_signal_layer Metal5
set hierarchy_keep_cost 2000
set free_inputs {scan_en test_mode}
set place_density 0.62
set scan_chains 4
# every chain ends on a clk flop, so the top's crossings see no ring_clk scan output
set scan_end_clock clk
set unscanned_instances {}
