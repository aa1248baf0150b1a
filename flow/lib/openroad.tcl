source flow/lib/common.tcl
set_thread_count $threads

# the smallest buffer gave the reset nets 1.3 ns edges, so placement and repair start one size up
set repair_dont_use [concat $dont_use_cells sg13g2_buf_1]

# extraction left three pins of the first group a few percent over the slow corner's 2.5 ns slew limit,
# so repair aims 20% below the limits
set slew_margin 20
set cap_margin 20

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {corner} {
  foreach lib [concat [corner_libs $corner] [block_views $corner]] {
    read_liberty $lib
  }
}

# slow for setup and fast for hold, both repaired in one session
proc read_repair_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [corner_libs $corner] [block_views $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# a constraint that matches nothing is an error, not a warning
proc read_constraints {} {
  global sdc_file
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc_file: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $log]
  if {$warnings > 0} {
    error "$warnings STA warnings while reading $sdc_file"
  }
  set_signoff_derates
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
}

proc set_signoff_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc report_stage {stage} {
  global build
  set report $build/$stage.timing.rpt
  report_checks -path_delay max -format end -group_path_count 1 > $report
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # the worst path into each hardened block, with the uncertainty at the block's clock pin
  foreach block $::block_libs {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $block"] -filter "direction == input"]
    if {[llength $pins]} {
      report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3 >> $report
    }
  }

  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set core_wns [expr {[get_property [lindex [find_timing_paths -path_group clk -sort_by_slack] 0] slack]}]
  set area [sta::format_area [rsz::design_area] 0]
  set handle [open $build/$stage.summary w]
  puts $handle [format "stage %s wns_ns %.3f tns_ns %.3f clk_wns_ns %.3f hold_wns_ns %.3f area_um2 %s util %.3f" \
    $stage $wns $tns $core_wns $hold $area [rsz::utilization]]
  close $handle
  puts [format "%s: wns %.3f ns, tns %.3f ns, clk wns %.3f ns, hold %.3f ns, area %s um2" \
    $stage $wns $tns $core_wns $hold $area]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc instance_areas {} {
  set macro_area 0.0
  set cell_area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $macro_area $cell_area]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# ports whose name matches a regular expression, ordered by bus index
proc ports_matching {expression} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp $expression [$port getName]]} {
      lappend names [$port getName]
    }
  }
  if {$names eq {}} {
    error "no port matches $expression"
  }
  return [lsort -command {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}} $names]
}

# macros placed, fixed, inside the core, on the manufacturing grid and apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set errors 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros $name and $other_name overlap"
        incr errors
      }
    }
    lappend boxes [list $name $box]
  }
  if {$errors > 0} {
    error "$errors illegal macro placements"
  }
  puts "macros: [llength $boxes] placed legally"
}

# every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    error "$errors unconnected supply pins"
  }
}

# the flow times shift paths too, so it frees the mode inputs that the func constraints hold
# they get no input delay, because they are static in every mode and only the muxes that they open matter here
proc release_test_inputs {} {
  global free_inputs
  foreach name $free_inputs {
    unset_case_analysis [get_ports $name]
  }
}

# no endpoint, register or clock left untimed
# the mode inputs are held as the constraints hold them while checking
proc check_constraints_complete {} {
  global free_inputs
  foreach name $free_inputs {
    set_case_analysis 0 [get_ports $name]
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  release_test_inputs
  puts -nonewline $report
  if {[regexp -line {^Warning} $report]} {
    error "check_setup found unconstrained or unclocked logic"
  }
  puts "constraints: check_setup clean"
}

# cut the rows that run through a box (in database units), keeping the parts on either side
proc cut_rows_in {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$box yMin]
    set row_x [$box xMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x_min - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x + (($x_max - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# the detailed placer's optimize_mirroring takes its candidates from a table keyed by net address, so cells whose
# nets tie in length are tried in an order that can change from one run to the next, and one flip more or less
# changes every stage after it
# this pass follows the same rule (a cell on the edge of one of its net boxes is flipped about its vertical axis
# unless that lengthens its nets) in an order of lengths and names alone
proc mirror_for_wire_length {} {
  set block [ord::get_db_block]
  set lengths [dict create]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 100} continue
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set lengths [$net getName] $length
    lappend nets [list $length [$net getName] $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set candidates {}
  set seen [dict create]
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]] {
    lassign $entry length name net x_min y_min x_max y_max
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $iterm]
    }
    foreach pin [lsort -index 0 [lsort -index 1 $pins]] {
      set iterm [lindex $pin 2]
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [dict exists $seen [$inst getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
        dict set seen [$inst getName] 1
        lappend candidates $inst
      }
    }
  }

  array set flipped {R0 MY MY R0 MX R180 R180 MX}
  set before_total [tcl::mathop::+ {*}[dict values $lengths]]
  set count 0
  foreach inst $candidates {
    set orient [$inst getOrient]
    if {![info exists flipped($orient)]} continue
    set touched {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lengths [$net getName]]} {
        lappend touched $net
      }
    }
    set before 0
    foreach net $touched {
      incr before [dict get $lengths [$net getName]]
    }
    $inst setLocationOrient $flipped($orient)
    set after 0
    set updated [dict create]
    foreach net $touched {
      set box [$net getTermBBox]
      dict set updated [$net getName] [expr {[$box dx] + [$box dy]}]
      incr after [dict get $updated [$net getName]]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      dict for {name length} $updated {
        dict set lengths $name $length
      }
      incr count
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set after_total [tcl::mathop::+ {*}[dict values $lengths]]
  puts [format "mirror: %d of %d candidates flipped, net length %.1f to %.1f um" $count [llength $candidates] \
    [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]
}
