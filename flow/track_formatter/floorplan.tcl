# die from the groups, with 60 um margins east and west, a 36 um channel between the columns,
# 25.2 um to the north and south edges (on the 0.42 um track step) and the band between the rows
set group_master [[ord::get_db] findMaster track_group]
set group_width [expr {[$group_master getWidth] / 1000.0}]
set group_height [expr {[$group_master getHeight] / 1000.0}]
set side_margin 60.0
set channel_width 36.0
set edge_margin 25.2
# the band is 84 um taller than the planned 378 um, because at 378 um the global route of the set buffer's
# slices and of the wires past the keep-out overflowed by thousands of edges (see the run records)
set band_height 462.0
set die_width [expr {2.0 * $side_margin + 2.0 * $group_width + $channel_width}]
set die_height [expr {2.0 * $edge_margin + 2.0 * $group_height + $band_height}]
set margin_x 7.68
set margin_y 7.56
puts [format "outline: group %.2f x %.2f um, die %.2f x %.2f um" $group_width $group_height $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
kit_tracks

# groups in the corners, the south row mirrored so that every spine edge faces the band
set band_bottom [expr {$edge_margin + $group_height}]
set band_top [expr {$band_bottom + $band_height}]
set east_column [expr {$side_margin + $group_width + $channel_width}]
set group_places [dict create \
  u_group0 [list $side_margin $band_top R0] \
  u_group1 [list $east_column $band_top R0] \
  u_group2 [list $side_margin $edge_margin MX] \
  u_group3 [list $east_column $edge_margin MX]]
foreach group [instances_of track_group] {
  lassign [dict get $group_places [$group getName]] x y orientation
  place_macro -macro_name [$group getName] -location [list $x $y] -orientation $orientation
}

# keep-out for the process and temperature monitor, a third of the width from the west and centred in the band
set keepout_size 200.0
set row_height 3.78
set keepout_x [snap_down [expr {$die_width / 3.0 - $keepout_size / 2.0}] 0.48]
set keepout_y [snap_down [expr {$band_bottom + ($band_height - $keepout_size) / 2.0}] 0.42]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_dbu {}
foreach value $keepout {
  lappend keepout_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# set buffer as a 2x2 block east of the keep-out, upper pair R0 and lower pair MX, pin rows facing a shared channel
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [instances_of $sram_master]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1000.0}]
# the slices of groups 0 and 2 leave past the SRAMs' outer edges, so those gaps take part of the band's added height,
# and the channel between the rows takes the rest (144 um), since at 120 um the wires through its middle overflowed
set sram_gap 40.32
set column_gap 20.16
# 100 um between the keep-out and the set buffer, since the wires past the keep-out turn there
set west_column [snap_up [expr {$keepout_x + $keepout_size + 100.0}] 0.48]
set columns [list $west_column [snap_up [expr {$west_column + $sram_width + $column_gap}] 0.48]]
set upper_y [snap_down [expr {$band_top - $sram_gap - $sram_height}] 0.42]
set lower_y [snap_up [expr {$band_bottom + $sram_gap}] 0.42]
foreach sram $srams position {0 1 2 3} {
  set x [lindex $columns [expr {$position % 2}]]
  if {$position < 2} {
    place_macro -macro_name [$sram getName] -location [list $x $upper_y] -orientation R0
  } else {
    place_macro -macro_name [$sram getName] -location [list $x $lower_y] -orientation MX
  }
}

cut_rows -halo_width_x 1.92 -halo_width_y 1.89

# rows in the band and in the strips along the north and south edges, because the margins and the channel
# carry only the supply feeds, and the gap between the buffer columns and the keep-out gets no rows either
set core_box [$block getCoreArea]
set band_bottom_dbu [expr {round($band_bottom * $dbu)}]
set band_top_dbu [expr {round($band_top * $dbu)}]
set strip_dbu [expr {round(($edge_margin - 1.89) * $dbu)}]
cut_rows_in [$core_box xMin] $strip_dbu [$core_box xMax] $band_bottom_dbu
cut_rows_in [$core_box xMin] $band_top_dbu [$core_box xMax] [expr {round($die_height * $dbu) - $strip_dbu}]

# the rows between the groups and the north and south edges are for the channel ports' buffers, which
# the legalizer puts straight behind their pins, and soft blockages keep global placement out of them
foreach {bottom top} [list [$core_box yMin] $strip_dbu [expr {round($die_height * $dbu) - $strip_dbu}] [$core_box yMax]] {
  [odb::dbBlockage_create $block [$core_box xMin] $bottom [$core_box xMax] $top] setSoft
}
set west_box [[lindex $srams 0] getBBox]
set east_box [[lindex $srams 1] getBBox]
cut_rows_in [$west_box xMax] $band_bottom_dbu [$east_box xMin] $band_top_dbu
cut_rows_in [$west_box xMin] [$west_box yMax] [$core_box xMax] $band_top_dbu
cut_rows_in [$west_box xMin] $band_bottom_dbu [$core_box xMax] [[[lindex $srams 2] getBBox] yMin]
# the keep-out's routing blockage cuts the rails of the rows just above and below it, so those rows go too; east
# and west of it the rows stop at the SRAMs' halo, so that the band strap pairs next to the keep-out still reach
# them (with the rows cut 7.56 um short, the VDD strap west of it missed every rail and the rails there were fed
# from one end over 43 um)
lassign $keepout_dbu keepout_x_min keepout_y_min keepout_x_max keepout_y_max
set row_dbu [expr {round(2 * $row_height * $dbu)}]
set side_dbu [expr {round(1.92 * $dbu)}]
cut_rows_in [expr {$keepout_x_min - $side_dbu}] [expr {$keepout_y_min - $row_dbu}] \
  [expr {$keepout_x_max + $side_dbu}] [expr {$keepout_y_max + $row_dbu}]

# channel ports straight above or below the group pins that they feed
set pin_depth 1.0
foreach port [ports_matching {^chan_}] {
  set bterm [$block findBTerm $port]
  set iterm {}
  foreach candidate [[$bterm getNet] getITerms] {
    if {[[[$candidate getInst] getMaster] getName] eq "track_group"} {
      set iterm $candidate
    }
  }
  if {$iterm eq {}} {
    error "port $port reaches no group pin"
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set y [expr {$pin_depth / 2.0}]
  } else {
    set y [expr {$die_height - $pin_depth / 2.0}]
  }
  place_pin -pin_name $port -layer Metal2 -location [list $x $y] -pin_size [list 0.2 $pin_depth]
}

# codewords and the core clock on the west edge, ring and test on the east edge, both in the band
set west_pins {}
foreach expression {^clk$ ^rst_n$ ^cw_valid$ ^cw_ready$ ^cw_data} {
  lappend west_pins {*}[ports_matching $expression]
}
set west_start [expr {$band_bottom + 20.0}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_start-[expr {$band_top - 20.0}] -group -order
set east_pins {}
foreach expression {^ring_clk$ ^ring_rst_n$ ^ring_in_frame$ {^ring_in\[} ^ring_out_frame$ {^ring_out\[}
    ^test_clk$ ^test_mode$ ^scan_en$ ^scan_in ^scan_out} {
  lappend east_pins {*}[ports_matching $expression]
}
set_io_pin_constraint -pin_names $east_pins -region right:$west_start-[expr {$band_top - 20.0}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# TopMetal2 runs east-west over everything, TopMetal1 straps in the margins and the channel carry the
# current north-south from the taps, and more TopMetal1 straps feed the band's rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# a stripe's offset places the centre of its first (VSS) strap, counted from the core's west or south edge,
# and pdngen wants the offset plus a whole pair inside the core; it also drops a strap within about 2 um of a group,
# so the channel's pair is narrower. The margin corridors take 17 um straps, the widest that both rules leave there,
# centred 37 um in, since the top carries all current north-south in them and in the channel's 12 um pair (with
# 14 um straps, the shift-mode estimate of the placed top read about 10 mV of drop at the band's centre)
set feed_spacing 4.0
set corridors [list 37.0 [expr {$side_margin + $group_width + $channel_width / 2.0}] [expr {$die_width - 37.0}]]
foreach corridor $corridors feed_width {17.0 12.0 17.0} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -spacing $feed_spacing -pitch $die_width \
    -offset [expr {$corridor - ($feed_width + $feed_spacing) / 2.0 - $margin_x}]
}

# band straps at a whole number of pitches between corridors, each pair centred between two corridors' pairs
# the group views leave their westmost 7.68 um unblocked, so the pitch keeps every pair clear of that strip
set band_pitch [snap_down [expr {([lindex $corridors 2] - [lindex $corridors 0]) / 34.0}] 0.01]
set band_strap_width 5.0
set band_first [expr {[lindex $corridors 0] + $band_pitch / 2.0 - $band_strap_width - $margin_x}]
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -spacing $band_strap_width \
  -pitch $band_pitch -offset $band_first
# a second set of pairs halfway between those, on each side of the channel's corridor, so that no band rail runs more
# than about 45 um from a strap; with one set, rails that end at an SRAM or at the keep-out were fed from one end
# over up to 70 um and read twice the band's mean drop
foreach corridor [lrange $corridors 0 1] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -spacing $band_strap_width \
    -pitch $band_pitch -offset [expr {$corridor + $band_pitch - $band_strap_width - $margin_x}] -number_of_straps 16
}

# TopMetal2 lines stay at 4.8 um so that the 5 um spacing rule for wide lines (TM2.bR) never applies
set strap_width 4.8
set strap_spacing 5.2
# 48 pairs, about 42 um apart, since the straps carry the current east-west from the corridors
set strap_count 48
set core_height [expr {$die_height - 2.0 * $margin_y}]
set strap_first [expr {2.0 + $strap_width / 2.0}]
set strap_pitch [snap_down [expr {($core_height - 2.0 * $strap_first - $strap_width - $strap_spacing) / ($strap_count - 1)}] 0.01]
# VDD first: with VSS first, the south taps of VDD carried a third of the north ones' current in the shift-mode
# estimate of the placed top, and VDD read twice the drop of VSS; with VDD first, every tap of both rails carries
# 15 to 21 mA (the cause of the difference was not found)
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -starts_with POWER \
  -offset $strap_first
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name groups -macro -cells track_group -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid groups -layers {TopMetal1 TopMetal2}

define_pdn_grid -name buffers -macro -cells $sram_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -grid_over_boundary
# Metal5 over the SRAMs is the only horizontal layer across the set buffer, so its straps stay sparse
add_pdn_stripe -grid buffers -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}
pdngen

set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]

# the chip reaches a tap across the die edge only, and on each edge one rail's outermost strap lies outside the
# other's, which left the inner rail's channel tap with no way in; the outer strap is cut there, and a stub of the
# inner rail runs from its own strap to the edge through the gap, narrower than the 5 um of the wide-line spacing rule
set stub_width 4.8
set stub_spacing 5.2
set channel_feed_x [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal1 && [$wire getDY] > $group_height * $dbu &&
          abs(([$wire xMin] + [$wire xMax]) / 2.0 / $dbu - [lindex $corridors 1]) < $channel_width / 2.0} {
        dict set channel_feed_x $net_name [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set edge_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2 && [$wire getDX] > $die_width / 2.0 * $dbu} {
        lappend edge_straps [list [$wire yMin] $net_name $swire $wire]
      }
    }
  }
}
set edge_straps [lsort -integer -index 0 $edge_straps]
set stubs {}
foreach edge {south north} {
  set ordered [expr {$edge eq "south" ? $edge_straps : [lreverse $edge_straps]}]
  lassign [lindex $ordered 0] outer_y outer_net outer_swire outer_wire
  foreach entry $ordered {
    if {[lindex $entry 1] ne $outer_net} {
      set inner_wire [lindex $entry 3]
      set inner_net [lindex $entry 1]
      break
    }
  }
  set centre [dict get $channel_feed_x $inner_net]
  set half_stub [expr {round($stub_width / 2.0 * $dbu)}]
  set half_gap [expr {$half_stub + round($stub_spacing * $dbu)}]
  set box [list [$outer_wire xMin] [$outer_wire yMin] [$outer_wire xMax] [$outer_wire yMax]]
  set shape [$outer_wire getWireShapeType]
  odb::dbSBox_destroy $outer_wire
  odb::dbSBox_create $outer_swire $top_metal2 [lindex $box 0] [lindex $box 1] [expr {$centre - $half_gap}] [lindex $box 3] $shape
  odb::dbSBox_create $outer_swire $top_metal2 [expr {$centre + $half_gap}] [lindex $box 1] [lindex $box 2] [lindex $box 3] $shape
  if {$edge eq "south"} {
    set stub [list [expr {$centre - $half_stub}] 0 [expr {$centre + $half_stub}] [$inner_wire yMax]]
  } else {
    set stub [list [expr {$centre - $half_stub}] [$inner_wire yMin] [expr {$centre + $half_stub}] [expr {round($die_height * $dbu)}]]
  }
  set inner_swire [lindex [[$block findNet $inner_net] getSWires] 0]
  odb::dbSBox_create $inner_swire $top_metal2 {*}$stub STRIPE
  lappend stubs [list $inner_net $edge $stub]
  puts [format "%s tap on the %s edge: %s strap cut from %.2f to %.2f um" $inner_net $edge $outer_net \
    [expr {double($centre - $half_gap) / $dbu}] [expr {double($centre + $half_gap) / $dbu}]]
}

# supply taps where each corridor's strap of a rail meets that rail's outermost TopMetal2 strap, three a rail on
# each of the north and south edges, the inner rail's channel tap being its stub
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set feeds {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      if {$layer eq $top_metal1 && [$wire getDY] > $group_height * $dbu} {
        foreach corridor $corridors {
          if {abs($centre - $corridor) < $channel_width / 2.0} {
            lappend feeds $wire
          }
        }
      } elseif {$layer eq $top_metal2 && [$wire getDX] > $die_width / 4.0 * $dbu} {
        lappend straps $wire
      }
    }
  }
  if {[llength $feeds] != [llength $corridors]} {
    error "$net_name has [llength $feeds] corridor straps, not [llength $corridors]"
  }
  set straps [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $straps]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  foreach strap [list [lindex $straps 0] [lindex $straps end]] edge {south north} {
    foreach feed $feeds {
      set box [list [$feed xMin] [$strap yMin] [$feed xMax] [$strap yMax]]
      foreach stub $stubs {
        if {[lrange $stub 0 1] eq [list $net_name $edge] && [lindex $stub 2 0] > [$feed xMin] &&
            [lindex $stub 2 2] < [$feed xMax]} {
          set box [lindex $stub 2]
        }
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal2 {*}$box
      $bpin setPlacementStatus FIRM
    }
  }
  puts "$net_name taps: [llength [$bterm getBPins]]"
}

# nothing of the grid over the keep-out below TopMetal2
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] eq "TopMetal2"} continue
      if {[$wire xMax] > [lindex $keepout_dbu 0] && [$wire xMin] < [lindex $keepout_dbu 2] &&
          [$wire yMax] > [lindex $keepout_dbu 1] && [$wire yMin] < [lindex $keepout_dbu 3]} {
        error "[$net getName] [[$wire getTechLayer] getName] shape over the keep-out"
      }
    }
  }
}
