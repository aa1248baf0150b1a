# run in openroad with DESIGN and LAYOUT (.odb or .def) set; SETTINGS and CHECKS are optional

set failures 0
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

proc fail {section text} {
  incr ::failures
  puts "FAIL $section: $text"
}

proc pass {section text} {
  puts "PASS $section: $text"
}

proc note {section text} {
  puts "NOTE $section: $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box xmin ymin xmax ymax} {
  lassign $box left bottom right top
  return [expr {$xmin < $right && $left < $xmax && $ymin < $top && $bottom < $ymax}]
}

proc instances_of_master {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc setting {name} {
  if {![regexp -line "^set $name (\\S+)" $::settings_text -> value]} {
    error "$::settings_path sets no $name"
  }
  return $value
}

# settings
proc check_settings {} {
  set layer [setting top_signal_layer]
  set expected [dict get {track_group Metal5 track_formatter TopMetal1} $::design]
  if {$layer ne $expected} {
    fail settings "top_signal_layer is $layer, and $::design routes signals up to $expected"
  } else {
    pass settings "signals route up to $layer"
  }
  if {$::design eq "track_group"} {
    set utilization [setting utilization]
    set aspect [setting aspect_ratio]
    if {abs($utilization - 0.53) > 1e-6} {
      fail settings "utilization is set to $utilization, not 0.53"
    }
    if {abs($aspect - 0.5) > 1e-6} {
      fail settings "aspect_ratio is set to $aspect, not 0.5 (2:1)"
    }
  }
}

# outline and utilization
proc check_outline {} {
  set die [$::block getDieArea]
  set core [$::block getCoreArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {$::design eq "track_group"} {
    set ratio [expr {$width / $height}]
    if {abs($ratio - 2.0) > 0.02} {
      fail outline [format "die %.2f x %.2f um is %.3f:1, not 2:1" $width $height $ratio]
    } else {
      pass outline [format "die %.2f x %.2f um" $width $height]
    }
    set used 0.0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {fill|decap} [$master getName]]} {
        continue
      }
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
    # before the tree and repair the cells still lack about a tenth of their final area
    if {$::routed} {
      set band {0.50 0.56}
    } else {
      set band {0.42 0.56}
    }
    lassign $band low high
    if {$utilization < $low || $utilization > $high} {
      fail utilization [format "%.1f%% of the core, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
    } else {
      pass utilization [format "%.1f%% of the core" [expr {100 * $utilization}]]
    }
  } else {
    pass outline [format "die %.2f x %.2f um" $width $height]
  }
}

# macro orientations
proc check_orientation {} {
  set before $::failures
  set srams [lsort -command by_y [instances_of_master $::sram_master]]
  set count [dict get {track_group 2 track_formatter 4} $::design]
  if {[llength $srams] != $count} {
    fail orientation "[llength $srams] SRAMs, $count expected"
    return
  }
  set half [expr {$count / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set sram [lindex $srams $index]
    set row [expr {$index < $half ? "lower" : "upper"}]
    set expected [dict get {lower MX upper R0} $row]
    if {[$sram getOrient] ne $expected} {
      fail orientation "SRAM [$sram getName] is [$sram getOrient], and the $row row is $expected"
    }
  }
  if {$::design eq "track_formatter"} {
    foreach {name expected} {u_group0 R0 u_group1 R0 u_group2 MX u_group3 MX} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        fail orientation "no instance $name"
      } elseif {[$inst getOrient] ne $expected} {
        fail orientation "$name is [$inst getOrient], not $expected"
      }
    }
  }
  if {$::failures == $before} {
    pass orientation "$count SRAMs checked"
  }
}

# pin sides
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  if {[dict get $distance $side] > $::dbu} {
    return inside
  }
  return $side
}

proc expected_side {name} {
  if {$::design eq "track_group"} {
    set rules {
      {^(slice_|frame_|group_id)} south {^(clk|rst_n)$} south {^chan_} north
      {^(ring_|scan_in|scan_out)} east {^(shift_clk|test_mode|scan_en)$} east
    }
  } else {
    if {[regexp {^chan_(data|valid|ready)\[(\d+)\]$} $name -> kind index]} {
      set track [expr {$kind eq "data" ? $index / 4 : $index}]
      return [expr {$track < 16 ? "north" : "south"}]
    }
    set rules {
      {^cw_} west {^(clk|rst_n)$} west
      {^(ring_|scan_in|scan_out)} east {^(test_clk|test_mode|scan_en)$} east
    }
  }
  foreach {pattern side} $rules {
    if {[regexp $pattern $name]} {
      return $side
    }
  }
  return unknown
}

proc check_pins {} {
  set before $::failures
  set counts [dict create]
  set checked 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected [expected_side $name]
    if {[llength [$bterm getBPins]] == 0} {
      fail pins "$name is not placed"
      continue
    }
    set side [pin_side $bterm]
    incr checked
    dict incr counts $expected
    if {$expected eq "unknown"} {
      fail pins "$name belongs to no interface"
    } elseif {$side ne $expected} {
      fail pins "$name is on the $side edge, and belongs on the $expected edge"
    }
  }
  if {$::failures > $before} {
    return
  }
  pass pins "$checked signal pins checked ([join [lmap {side count} $counts {format "%s %d" $side $count}] {, }])"
}

# keep-out band of the top
proc check_keepout {} {
  if {$::design ne "track_formatter"} {
    return
  }
  set before $::failures
  set size [expr {200 * $::dbu}]
  set found {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $size && [$box getDY] == $size} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $found] != 1} {
    fail keepout "[llength $found] placement blockages of 200 x 200 um, one expected"
    return
  }
  set keepout [lindex $found 0]
  lassign $keepout xmin ymin xmax ymax
  set die [$::block getDieArea]
  set centre_x [um [expr {($xmin + $xmax) / 2}]]
  set wanted_x [expr {[um [$die dx]] / 3.0}]
  if {abs($centre_x - $wanted_x) > 1.0} {
    fail keepout [format "centred at x = %.2f um, not a third of the die width (%.2f um)" $centre_x $wanted_x]
  }
  set rows [lsort -command by_y [concat [$::block findInst u_group2] [$::block findInst u_group0]]]
  if {[llength $rows] == 2} {
    set band_bottom [[[lindex $rows 0] getBBox] yMax]
    set band_top [[[lindex $rows 1] getBBox] yMin]
    set centre_y [um [expr {($ymin + $ymax) / 2}]]
    set wanted_y [um [expr {($band_bottom + $band_top) / 2}]]
    if {abs($centre_y - $wanted_y) > 1.0} {
      fail keepout [format "centred at y = %.2f um, not in the band's middle (%.2f um)" $centre_y $wanted_y]
    }
  }

  set inside {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fail keepout "[llength $inside] cells lie in the keep-out, such as [lrange $inside 0 2]"
  }

  set top_metal [[$::tech findLayer TopMetal1] getRoutingLevel]
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$box getTechLayer] getRoutingLevel]]
        }
        if {$top_metal in $levels && [overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          fail keepout "TopMetal1 of [$net getName] crosses the keep-out"
        }
      }
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      foreach segment [wire_segments [$net getWire]] {
        if {[overlaps $keepout {*}[lrange $segment 1 end]]} {
          fail keepout "signal [$net getName] is routed through the keep-out"
          break
        }
      }
    }
  }
  if {$::failures == $before} {
    pass keepout [format "200 x 200 um at (%.2f, %.2f) um" [um $xmin] [um $ymin]]
  }
}

# {level xmin ymin xmax ymax} of each routed segment and via of a wire
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set level [[$decoder getLayer] getRoutingLevel]
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last last_x last_y
        lappend segments [list $level [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
          [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      } else {
        lappend segments [list $level $x $y $x $y]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$last ne {}} {
        lassign $last x y
        lappend segments [list $level $x $y $x $y]
      }
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # the Tcl binding can't return a patch's offsets, so the patch is taken as a square around its point as long
      # as the layer's minimum-area patch at minimum width (a 2 um square stood 0.36 um into the keep-out from a
      # point 0.64 um outside it)
      if {$last ne {}} {
        lassign $last x y
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set half [expr {max($width, round([$layer getArea] * $::dbu * $::dbu / $width)) / 2 + 1}]
        lappend segments [list $level [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $segments
}

# channels between the groups of each row
proc check_channels {} {
  if {$::design ne "track_formatter"} {
    return
  }
  foreach {west east} {u_group0 u_group1 u_group2 u_group3} {
    set left [$::block findInst $west]
    set right [$::block findInst $east]
    if {$left eq "NULL" || $right eq "NULL"} {
      fail channels "no $west or $east"
      continue
    }
    set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$width <= 0 || $width >= 40.0} {
      fail channels [format "%s to %s is %.2f um wide, and must be under 40 um" $west $east $width]
    } else {
      pass channels [format "%s to %s is %.2f um wide" $west $east $width]
    }
  }
}

# signal layers of a routed database
proc check_layers {} {
  set allowed [[$::tech findLayer [setting top_signal_layer]] getRoutingLevel]
  if {!$::routed} {
    note layers "nothing is routed yet, so only the setting was checked"
    return
  }
  set high 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach segment [wire_segments [$net getWire]] {
      if {[lindex $segment 0] > $allowed} {
        fail layers "[$net getName] is routed above [setting top_signal_layer]"
        incr high
        break
      }
    }
  }
  if {$high == 0} {
    pass layers "every signal wire is on [setting top_signal_layer] or below"
  }
}

# scan flops and chains
# the next stage of a chain: the nearest scan input or scan output behind a net, through buffers, delay cells,
# inverters and the scan enable gate
proc next_stage {net} {
  set waiting [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $waiting]} {incr depth} {
    set further {}
    foreach one $waiting {
      if {[dict exists $seen [$one getId]]} {
        continue
      }
      dict set seen [$one getId] 1
      foreach bterm [$one getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$one getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_sdf} $master] && [[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop $inst]
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv|and2)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set waiting $further
  }
  return {}
}

proc follow_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  while {$flops < 100000} {
    set stage [next_stage $net]
    if {$stage eq {}} {
      return [list $flops {}]
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      return [list $flops $object]
    }
    incr flops
    set net [[$object findITerm Q] getNet]
  }
  return [list $flops {}]
}

proc check_scan {} {
  set flops 0
  set scanned 0
  set plain {}
  set divider_scanned {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[regexp {^sg13g2_(slgcp|lgcp|dl)} [$master getName]]} {
      continue
    }
    incr flops
    set divider [regexp {^u_shift_divider\\?/} [$inst getName]]
    if {[regexp {^sg13g2_sdf} [$master getName]]} {
      incr scanned
      if {$divider} {
        lappend divider_scanned [$inst getName]
      }
    } elseif {!$divider} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $plain]} {
    fail scan "[llength $plain] flops are not scan flops, such as [lrange $plain 0 2]"
  }
  if {[llength $divider_scanned]} {
    fail scan "the shift clock divider's flops must stay plain flops, and [llength $divider_scanned] are scan flops"
  }
  if {$flops == 0} {
    fail scan "no flops found"
    return
  }
  pass scan [format "%d of %d flops are scan flops (%.1f%%)" $scanned $flops [expr {100.0 * $scanned / $flops}]]

  set lengths {}
  foreach index {0 1 2 3} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      fail scan "no port scan_in\[$index\]"
      return
    }
    lassign [follow_chain $bterm] length end
    if {$length == 0 && $end eq {}} {
      note scan "scan_in\[$index\] drives no scan flop yet, so the chains were not traced"
      return
    }
    if {$end ne "scan_out\[$index\]"} {
      fail scan "the chain from scan_in\[$index\] ends at '$end' after $length flops"
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    fail scan "chain lengths $lengths differ by more than 10%"
  } else {
    pass scan "four chains of $lengths flops"
  }
}

if {[catch {
  set design $::env(DESIGN)
  set settings_path [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$design/setup.tcl"}]
  set handle [open $settings_path]
  set settings_text [read $handle]
  close $handle

  set layout $::env(LAYOUT)
  if {[file extension $layout] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_master.lef
    read_def $layout
  } else {
    read_db $layout
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  set sections {settings outline orientation pins keepout channels layers scan}
  if {[info exists ::env(CHECKS)]} {
    set sections $::env(CHECKS)
  }
  foreach section $sections {
    check_$section
  }
} message]} {
  fail run $message
}

if {$failures} {
  puts "check_floorplan: $failures failures in $design"
  exit 1
}
puts "check_floorplan: $design passed"
exit 0
