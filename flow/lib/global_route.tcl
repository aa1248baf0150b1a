source flow/lib/openroad.tcl
source flow/lib/report.tcl
source flow/lib/boundary_diodes.tcl

read_db $build/cts.odb
read_repair_views
set ::clock_tree_built 1
read_constraints
release_test_inputs
source flow/$design/clock.tcl
define_shift_clocks
set_parasitic_estimates
set_dont_use $repair_dont_use

# diodes beside the pins that a wire from outside the cells' own view can reach (see refresh_boundary_diodes)
refresh_boundary_diodes grt
detailed_placement
check_placement -verbose

# crowding Metal2 slows the detailed router most, so it keeps the most room free
set_routing_layers -signal Metal2-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_before_repair

# the router's estimate reads setup worse than extraction will, so setup is only brought back to zero here
if {![info exists grt_incremental_repair] || $grt_incremental_repair} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  refresh_boundary_diodes grt_repair
  detailed_placement
  # the incremental router gives up sooner than a full run, so where it leaves congestion every net is routed again
  if {[catch {global_route -end_incremental -congestion_report_file $build/grt_incremental.congestion.rpt} message]} {
    puts "incremental global route: $message"
    global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose
  }
} else {
  repair_timing -setup -skip_pin_swap -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  refresh_boundary_diodes grt_repair
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $build/grt.congestion.rpt -verbose
}

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

write_db $build/grt.odb
estimate_parasitics -global_routing
report_stage grt
report_hold_buffers grt
