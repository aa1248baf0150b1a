# 2:1 die at the target utilization of the grown cell area, with the core inset by two rows
# (a die height on a 15.12 um step keeps the width, the rows and the 0.48 um site grid aligned)
set row_height 3.78
set margin_x 7.68
set margin_y 7.56
set core_target [expr {($synth_macro_area + $cell_growth * $synth_cell_area) / $utilization}]
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * ($margin_y + $margin_x / $aspect_ratio)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set derived_height [snap_up [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}] 15.12]

# The outline stays at its size at RTL freeze, on which the top's floorplan and the die-area goal rest. The later
# crossing changes added 0.1% to the target, which took the derivation over a step to 771.12 um.
set die_height 756.0
set die_width [expr {$die_height / $aspect_ratio}]
puts [format "outline: core target %.0f um2, derived height %.2f um, die %.2f x %.2f um" $core_target $derived_height \
  $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
kit_tracks

# pair buffer banks stacked at the centre of the spine edge, pin rows facing a shared channel
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set banks [instances_of $sram_master]
set sram_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $banks 0] getMaster] getHeight] / 1000.0}]
set channel 60.0
set sram_x [snap_down [expr {($die_width - $sram_width) / 2.0}] 0.48]
set upper_y [expr {$margin_y + [snap_up [expr {$sram_height + $channel}] $row_height]}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $sram_x $margin_y] -orientation MX
place_macro -macro_name [[lindex $banks 1] getName] -location [list $sram_x $upper_y] -orientation R0
set sram_east [expr {$sram_x + $sram_width}]
cut_rows -halo_width_x 1.92 -halo_width_y 1.89

# spine pins just east of the bank column, slices nearest the banks
set spine_pins {}
foreach expression {^slice_data ^slice_valid ^slice_last ^slice_credit ^frame_start ^frame_data_set ^frame_wrap
    ^frame_length ^frame_ready ^group_id ^rst_n$ ^clk$} {
  lappend spine_pins {*}[ports_matching $expression]
}
set spine_start [expr {$sram_east + 10.0}]
set spine_pitch [snap_down [expr {min(2.4, ($die_width - 20.0 - $spine_start) / [llength $spine_pins])}] 0.48]
set spine_end [expr {$spine_start + $spine_pitch * [llength $spine_pins]}]
set_io_pin_constraint -pin_names $spine_pins -region bottom:$spine_start-$spine_end -group -order

# channel pins in track order, each lane's six above the lane's eighth of the width
set lane_width [expr {$die_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pins {}
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    lappend lane_pins chan_data\[[expr {4 * $lane + $bit}]\]
  }
  lappend lane_pins chan_valid\[$lane\] chan_ready\[$lane\]
  set centre [expr {($lane + 0.5) * $lane_width}]
  set_io_pin_constraint -pin_names $lane_pins -group -order \
    -region top:[expr {$centre - 10.0}]-[expr {$centre + 10.0}]
}

# ring and test pins at the spine end of the east edge
set east_pins {}
foreach expression {^ring_clk$ ^ring_rst_n$ ^ring_in_frame$ {^ring_in\[} ^ring_out_frame$ {^ring_out\[}
    ^shift_clk$ ^test_mode$ ^scan_en$ ^scan_in ^scan_out} {
  lappend east_pins {*}[ports_matching $expression]
}
set east_start [expr {$margin_y + 10.0}]
set east_end [expr {$east_start + 2.52 * [llength $east_pins]}]
set_io_pin_constraint -pin_names $east_pins -region right:$east_start-$east_end -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# Metal1 rails tied to TopMetal1 straps, which are the block's supply pins,
# and Metal5 straps across the banks' Metal4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.48 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name banks -macro -cells $sram_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen

source flow/lib/boundary_diodes.tcl
place_port_diodes
