source flow/lib/openroad.tcl

read_db $build/floorplan.odb
read_timing_views slow
read_constraints
release_test_inputs
set_parasitic_estimates
set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-$top_signal_layer

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

source flow/lib/scan.tcl
set handle [open $build/scan_chains.rpt w]
foreach chain [stitch_scan_chains $scan_chains $scan_end_clock] {
  puts $handle "chain [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $handle

# the blocks' views have shift arcs, which are unclocked until the shift clocks exist
source flow/$design/clock.tcl
if {$block_libs ne {}} {
  define_shift_clocks
}
check_constraints_complete
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port $clock_port_buffers {
  insert_buffer -net $port -buffer_cell sg13g2_buf_8 -buffer_name input
}

# port buffers start at their pins, so that legalization puts each in the nearest row behind its pin
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$bterm getBPins]] == 0} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)\d*$} [$inst getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
global_connect
check_macros
check_supply_pins
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  write_db $build/global_place.odb
  estimate_parasitics -placement
  report_stage global_place
  exit
}

if {[info exists reset_tree]} {
  source flow/lib/reset_tree.tcl
  build_reset_trees {*}$reset_tree
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
global_connect
detailed_placement
mirror_for_wire_length
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/place.odb
estimate_parasitics -placement
report_stage place
