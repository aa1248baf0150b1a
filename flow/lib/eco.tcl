source flow/lib/openroad.tcl
source flow/lib/report.tcl
source flow/lib/boundary_diodes.tcl

read_db $build/route.odb
read_repair_views
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# the routed block's extracted parasitics, with the slow and fast corners spread as in the final views
set source [open $build/route.spef]
set nominal [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $build/eco.$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner $build/eco.$corner.spef
}
set ::clock_tree_built 1
read_constraints
release_test_inputs
source flow/$design/clock.tcl
define_shift_clocks
set_parasitic_estimates
set_dont_use $repair_dont_use
report_stage eco_before_repair

# every cell's place and master before repair, to find the nets whose wires no longer fit
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The placer counts a net across a bank as straight, but the bank's Metal4 supply pins and Metal5 straps leave no
# vertical track over it, so the router takes such a net round the bank's end, and the resizer cannot rebuffer a
# routed net (RSZ-0075). Run c29's group placed part of the pair buffer's logic above bank 1 and its slice count's
# cone in the channel: four nets of 0.22 to 0.30 pF on drive-2 gates, slews up to 2.2 ns, -2.553 ns of setup. Each
# driver on a failing path whose output slews over detour_slew gets a strong buffer beside it for all its loads.
if {![info exists detour_slew]} {
  set detour_slew 0.75
}
set detour_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] ||
        max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $detour_slew} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^sg13g2_buf_(8|16)$} [get_property $cell ref_name]]} continue
    dict set detour_nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $cell]
  }
}
set detour_buffers 0
dict for {net_name cell_name} $detour_nets {
  set net_object [get_nets $net_name]
  set location [[sta::sta_to_db_inst [get_cells $cell_name]] getLocation]
  puts "eco: a buffer after $cell_name for $net_name, which the router took round a macro"
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net_object \
    -load_pins [get_pins -of_objects $net_object -filter "direction == input"] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name eco_detour_buffer${detour_buffers}_ -net_name eco_detour_net${detour_buffers}_
  incr detour_buffers
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
refresh_boundary_diodes eco
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1

# rerouted nets can break the antenna rule again
check_antennas -report_file $build/eco.antenna.rpt
remove_fillers
if {[repair_antennas sg13g2_antennanp -iterations 3]} {
  global_connect
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/eco.antenna.rpt
} else {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

write_db $build/eco.odb
report_hold_buffers eco
