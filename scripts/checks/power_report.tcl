# usage: LEVEL=track_group LAYOUT=final.odb SPEF=typ.spef SDC=func.sdc ACTIVITY=activity.tcl SUMMARY=final.summary
#   [GROUP_LIB=track_group.typ.lib] openroad -exit power_report.tcl
set level $::env(LEVEL)
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set liberties [list $stdcell_lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
if {$level eq "track_formatter"} {
  lappend liberties $::env(GROUP_LIB)
}
foreach input [concat $liberties $::env(LAYOUT) $::env(SPEF) $::env(SDC) $::env(ACTIVITY) $::env(SUMMARY)] {
  if {![file exists $input]} {
    puts "power_report: FAIL $level missing input $input"
    exit 1
  }
}

proc fail {message} {
  puts "power_report: FAIL $::level $message"
  exit 1
}

proc uw {watts} {
  format %.2f [expr {$watts * 1e6}]
}

proc power_line {power} {
  lassign $power internal switching leakage
  format "internal %9.2f switching %9.2f leakage %7.3f total %9.2f uW" [expr {$internal * 1e6}] \
    [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {($internal + $switching + $leakage) * 1e6}]
}

proc add_power {sum power} {
  lmap a $sum b $power {expr {$a + $b}}
}

# workload activity
source [file join [file dirname [info script]] power_inputs.tcl]
set workload_dict [read_workload $::env(ACTIVITY) power_report $level]
array set workload $workload_dict

# nominal supply for the clock-pin switching
set handle [open $stdcell_lib]
set voltage {}
while {[gets $handle line] >= 0 && $voltage eq {}} {
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage
}
close $handle
if {![string is double -strict $voltage] || $voltage <= 0} {
  fail "no nom_voltage in $stdcell_lib"
}

# design
foreach liberty $liberties {
  read_liberty $liberty
}
read_db $::env(LAYOUT)

# flip-flops of the kit and their workload at Q and at the clock pin, checked before the slow steps
set flops {}
set missing {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  lappend flops $cell
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $outputs] == 0 || [llength $clock_pins] != 1} {
    fail "flip-flop [get_full_name $cell] has [llength $outputs] outputs and [llength $clock_pins] clock pins"
  }
  set output_names [lmap pin $outputs {string map {\\ {} / .} [get_full_name $pin]}]
  set output_name {}
  foreach name $output_names {
    if {[info exists workload($name)]} {
      set output_name $name
      break
    }
  }
  set clock_name [string map {\\ {} / .} [get_full_name $clock_pins]]
  if {$output_name eq {}} {
    lappend missing [lindex $output_names 0]
  } elseif {![info exists workload($clock_name)]} {
    lappend missing $clock_name
  }
  set output_of($cell) $output_name
  set clock_pin_of($cell) $clock_pins
  set clock_name_of($cell) $clock_name
}
if {[llength $flops] == 0} {
  fail "no flip-flops in $::env(LAYOUT)"
}
if {[llength $missing] > 0} {
  fail "no workload activity for [llength $missing] flip-flop pins of [llength $flops] flip-flops, first [join [lrange $missing 0 2] {, }]"
}

read_spef $::env(SPEF)
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
  puts -nonewline $annotation
  fail "nets without parasitics in $::env(SPEF)"
}

read_checked_sdc $::env(SDC) "power_report: FAIL $level"
set annotated [annotate_workload $workload_dict]
puts "power_report: $level workload [array size workload] entries, $annotated pins and ports annotated"

# power groups as report_power prints them
set report [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
puts -nonewline $report
set group_sum {0.0 0.0 0.0}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $report -> internal switching leakage total] ||
      ![string is double -strict $internal] || ![string is double -strict $switching] ||
      ![string is double -strict $leakage] || ![string is double -strict $total]} {
    fail "report_power group $group does not parse"
  }
  puts [format "power_report: %s report_power %-13s %s" $level $group [power_line [list $internal $switching $leakage]]]
  if {$group ne "Total"} {
    set group_sum [add_power $group_sum [list $internal $switching $leakage]]
  }
}
set report_total $total
if {$report_total <= 0} {
  fail "report_power total $report_total W"
}
set group_total [tcl::mathop::+ {*}$group_sum]
set deviation [expr {100.0 * ($group_total - $report_total) / $report_total}]
puts [format "power_report: %s report_power groups sum %s uW, Total %s uW (%+.3f%%)" $level [uw $group_total] \
  [uw $report_total] $deviation]
if {abs($deviation) > 0.5} {
  fail "report_power groups differ from its Total by over 0.5%"
}

# units by instance path, the first match wins, so a part comes before the unit that holds it
if {$level eq "track_group"} {
  set units {
    {u_slice_receiver u_slice_receiver/}
    {u_pair_buffer u_pair_buffer/}
    {u_frame_control u_frame_control/}
    {u_group_registers u_group_registers/}
    {"clock switches" u_core_clock_switch/ u_ring_clock_switch/}
    {u_scan_output_gate u_scan_output_gate/}
  }
  set lane_parts {u_randomizer u_rll_encoder u_sequencer u_byte_fifo u_data_fifo remaining}
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach part $lane_parts {
      set path [expr {$part eq "u_randomizer" ? "u_rll_encoder/u_randomizer/" : $part eq "remaining" ? "" : "$part/"}]
      lappend units [list "g_lane\[$lane\].u_lane $part" "g_lane\[$lane\].u_lane/$path"]
      set part_of([lindex $units end 0]) $part
    }
  }
} else {
  set units {
    {u_codeword_input u_codeword_input/}
    {u_column_assembler u_column_assembler/}
    {u_set_tag_fifo u_set_tag_fifo/}
    {u_set_buffer u_set_buffer/}
    {u_track_rotator u_track_rotator/}
  }
  for {set group 0} {$group < 4} {incr group} {
    lappend units [list "g_group\[$group\].u_slice_sender" "g_group\[$group\].u_slice_sender/"]
    set part_of([lindex $units end 0]) u_slice_sender
  }
  lappend units {u_frame_controller u_frame_controller/} {u_top_registers u_top_registers/} \
    {"clock switches" u_core_clock_switch/ u_ring_clock_switch/} {u_shift_divider u_shift_divider/} \
    {resets u_core_reset_sync/ u_ring_reset_sync/ u_ring_reset_bypass/ g_group[0].u_core_reset_bypass/
      g_group[1].u_core_reset_bypass/ g_group[2].u_core_reset_bypass/ g_group[3].u_core_reset_bypass/
      g_group[0].u_ring_reset_bypass/ g_group[1].u_ring_reset_bypass/ g_group[2].u_ring_reset_bypass/
      g_group[3].u_ring_reset_bypass/} \
    {u_scan_output_gate u_scan_output_gate/}
}
set unit_names [lmap unit $units {lindex $unit 0}]

proc unit_by_name {name} {
  foreach unit $::units {
    foreach prefix [lrange $unit 1 end] {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        return [lindex $unit 0]
      }
    }
  }
  return {}
}

# a unit whose path holds other units' paths (a lane around its parts) takes by name only the cells whose name
# inside the module that synthesis kept goes on to a deeper path
foreach unit $units {
  set inside {}
  foreach other $units {
    foreach prefix [lrange $unit 1 end] {
      foreach other_prefix [lrange $other 1 end] {
        if {[string equal -length [string length $prefix] $prefix $other_prefix]} {
          lappend inside [lindex $other 0]
        }
      }
    }
  }
  set nested([lindex $unit 0]) [lsort -unique $inside]
}

# buckets of every leaf instance, in this order: physical cells, clock network (the test of the clock power check,
# a kit cell with an output on a clock net), hold cells anywhere, groups, units by name, then the level's own
# repair buffers, reset tree and shift phase lines (no clock net in func mode)
# hold repair names its cells hold<n>, and the fix stage's extra delay cells hold_end<round>_<n>
set hold_pattern {^(hold[0-9]+|hold_end[0-9]+_[0-9]*)$}
set repair_pattern {^(place|fanout|rebuffer|split|wire|max_cap|max_length|input|output|load_slew|slew_buffer|post_slew_buffer|antenna_buffer|clone)[0-9_]+}
set scene [sta::cmd_scene]
set leaves [sta::network_leaf_instances]
set unnamed {}
set repair_in_units {}
foreach inst $leaves {
  set name [string map {\\ {} } [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set db [sta::sta_to_db_inst $inst]
  set type [[$db getMaster] getType]
  set base [lindex [split $name /] end]
  set name_of($inst) $name
  set master_of($inst) $master
  set sta_of($db) $inst
  if {[catch {sta::instance_power $inst $scene} power]} {
    fail "no power for $name ($master): $power"
  }
  set power_of($inst) [lrange $power 0 2]

  set bucket {}
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    set bucket "physical cells"
  } elseif {[string match sg13g2_* $master]} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set bucket "clock network"
        break
      }
    }
  }
  if {$bucket eq {} && [regexp $hold_pattern $base]} {
    set bucket "hold cells"
  }
  if {$bucket eq {} && [[$db getMaster] isBlock] && ![string match RM_* $master]} {
    set bucket groups
  }
  set owner [unit_by_name $name]
  set owner_of($db) $owner
  set module [$db getModule]
  if {![info exists scope_of($module)]} {
    set modinst [$module getModInst]
    set scope_of($module) {}
    if {$modinst ne "NULL"} {
      set scope_of($module) [string map {\\ {}} [$modinst getHierarchicalName]]/
    }
  }
  set local [string range $name [string length $scope_of($module)] end]
  if {$bucket eq {} && $owner ne {}} {
    if {[regexp $repair_pattern $base]} {
      lappend repair_in_units $inst
      set is_repair($db) 1
      set bucket unit
      set unit_of($db) $owner
    } elseif {[llength $nested($owner)] == 1 || [string first / $local] >= 0} {
      set bucket unit
      set unit_of($db) $owner
    }
  }
  if {$bucket eq {} && $owner eq {}} {
    if {[regexp $repair_pattern $base]} {
      set bucket "repair buffers"
    } elseif {[regexp {^reset_tree_} $base]} {
      set bucket "reset tree"
    } elseif {[regexp {^phase([0-9]+_tree|_delay)_} $base]} {
      set bucket "phase lines"
    }
  }
  if {$bucket eq {}} {
    lappend unnamed $inst
  }
  set bucket_of($inst) $bucket
}
foreach cell $flops {
  set is_flop([sta::sta_to_db_inst $cell]) 1
}

# what drives each flip-flop's clock through the clock net's buffers and inverters: a kit clock gate, or else
# the clock switch, a port or another cell that the clock stops at
proc clock_source {db} {
  set iterm {}
  foreach candidate [$db getITerms] {
    if {[[$candidate getMTerm] getName] eq "CLK"} {
      set iterm $candidate
    }
  }
  for {set depth 0} {$depth < 64 && $iterm ne {}} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return port
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      return [list gate $driver]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return $master
    }
    set iterm {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
  }
  return none
}

foreach cell $flops {
  set db [sta::sta_to_db_inst $cell]
  lassign [clock_source $db] source gate
  set source_of($db) $source
  if {$source eq "gate"} {
    set gate_unit_of($db) [unit_by_name [string map {\\ {}} [$gate getName]]]
  }
}

# cells that synthesis flattened without their unit's path (the mapper's _<n>_ cells, and registers named after a net
# of the enclosing module) join the unit that they connect to: a flip-flop the unit of its clock gate or else the one
# behind its D input, any other cell the unit of the cells that it drives, searched through such cells and buffers up
# to the first cells with a unit (a unit's own repair buffers are passed, not counted)
proc connected_unit {start forward allowed} {
  set counts {}
  set visited [dict create $start 1]
  set queue [list $start]
  set first 1
  while {[llength $queue] > 0 && [dict size $visited] < 20000} {
    set queue [lassign $queue db]
    foreach iterm [$db getITerms] {
      if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {!$forward && $first && [info exists ::is_flop($db)] && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set next [$other getInst]
        if {[dict exists $visited $next]} {
          continue
        }
        dict set visited $next 1
        if {[info exists ::unit_of($next)] && ![info exists ::is_repair($next)]} {
          set unit $::unit_of($next)
          if {($allowed eq {} || $unit in $allowed) &&
              (!$forward || ![info exists ::is_flop($next)] || [[$other getMTerm] getName] eq "D")} {
            dict incr counts $unit
          }
        } elseif {![info exists ::is_flop($next)] && ![[$next getMaster] isBlock] &&
                  $::bucket_of($::sta_of($next)) ne "clock network"} {
          lappend queue $next
        }
      }
    }
    set first 0
  }
  if {[llength $queue] > 0} {
    incr ::capped
  }
  set best {}
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# the search runs in rounds, each one's finds serving the next, first in the preferred direction alone
set capped 0
set by_connection {}
set pending $unnamed
foreach directions {preferred both} {
  for {set round 0} {$round < 8 && [llength $pending] > 0} {incr round} {
    set found {}
    set left {}
    foreach inst $pending {
      set db [sta::sta_to_db_inst $inst]
      set allowed [expr {$owner_of($db) eq {} ? {} : $nested($owner_of($db))}]
      set forward [expr {![info exists is_flop($db)]}]
      set unit {}
      if {[info exists gate_unit_of($db)] && ($allowed eq {} || $gate_unit_of($db) in $allowed)} {
        set unit $gate_unit_of($db)
      }
      if {$unit eq {}} {
        set unit [connected_unit $db $forward $allowed]
      }
      if {$unit eq {} && $directions eq "both"} {
        set unit [connected_unit $db [expr {!$forward}] $allowed]
      }
      if {$unit eq {}} {
        lappend left $inst
      } else {
        lappend found [list $inst $db $unit]
      }
    }
    foreach row $found {
      lassign $row inst db unit
      set unit_of($db) $unit
      set bucket_of($inst) unit
      dict incr by_connection $unit
    }
    set pending $left
    if {[llength $found] == 0} {
      break
    }
  }
}

# what connects to no unit stays with the unit that holds its path, or else goes to other
set owned 0
foreach inst $pending {
  set db [sta::sta_to_db_inst $inst]
  if {$owner_of($db) ne {}} {
    set unit_of($db) $owner_of($db)
    set bucket_of($inst) unit
    incr owned
  } else {
    set bucket_of($inst) other
  }
}
puts "power_report: $level [llength $unnamed] cells without their unit's path, [expr {[llength $unnamed] - [llength $pending]}] placed by connection, $owned left with the unit that holds their path, [expr {[llength $pending] - $owned}] as other, $capped searches stopped at 20000 cells"

# buckets
set bucket_names {"physical cells" "clock network" "hold cells" groups unit "repair buffers" "reset tree" "phase lines"
  other}
foreach bucket $bucket_names {
  set bucket_count($bucket) 0
  set bucket_power($bucket) {0.0 0.0 0.0}
}
foreach unit $unit_names {
  set unit_count($unit) 0
  set unit_power($unit) {0.0 0.0 0.0}
  set sram_count($unit) 0
  set sram_power($unit) {0.0 0.0 0.0}
}
foreach inst $leaves {
  set bucket $bucket_of($inst)
  incr bucket_count($bucket)
  set bucket_power($bucket) [add_power $bucket_power($bucket) $power_of($inst)]
  if {$bucket eq "unit"} {
    set unit $unit_of([sta::sta_to_db_inst $inst])
    incr unit_count($unit)
    set unit_power($unit) [add_power $unit_power($unit) $power_of($inst)]
    if {[string match RM_* $master_of($inst)]} {
      incr sram_count($unit)
      set sram_power($unit) [add_power $sram_power($unit) $power_of($inst)]
    }
  }
}
set count_sum 0
set power_sum {0.0 0.0 0.0}
foreach bucket $bucket_names {
  set label [expr {$bucket eq "unit" ? "units" : $bucket}]
  puts [format "power_report: %s bucket %-14s %6d cells %s" $level $label $bucket_count($bucket) \
    [power_line $bucket_power($bucket)]]
  incr count_sum $bucket_count($bucket)
  set power_sum [add_power $power_sum $bucket_power($bucket)]
}
set bucket_total [tcl::mathop::+ {*}$power_sum]
set deviation [expr {100.0 * ($bucket_total - $report_total) / $report_total}]
puts [format "power_report: %s buckets %d of %d leaf instances, %s uW against report_power Total %s uW (%+.3f%%)" \
  $level $count_sum [llength $leaves] [uw $bucket_total] [uw $report_total] $deviation]
if {$count_sum != [llength $leaves]} {
  fail "buckets hold $count_sum instances, the design [llength $leaves]"
}
if {abs($deviation) > 0.5} {
  fail "buckets differ from report_power's Total by over 0.5%"
}
set shown 0
foreach inst $leaves {
  if {$bucket_of($inst) eq "other" && $shown < 50} {
    puts [format "power_report: %s other %s %s %s uW" $level $name_of($inst) $master_of($inst) \
      [uw [tcl::mathop::+ {*}$power_of($inst)]]]
    incr shown
  }
}
if {$bucket_count(other) > $shown} {
  puts "power_report: $level other [expr {$bucket_count(other) - $shown}] more not listed"
}

# units
foreach unit $unit_names {
  set connected [expr {[dict exists $by_connection $unit] ? [dict get $by_connection $unit] : 0}]
  puts [format "power_report: %s unit %-31s %6d cells (%4d by connection) %s" $level $unit $unit_count($unit) \
    $connected [power_line $unit_power($unit)]]
  if {$sram_count($unit) > 0} {
    set sram_total [tcl::mathop::+ {*}$sram_power($unit)]
    set unit_total [tcl::mathop::+ {*}$unit_power($unit)]
    puts [format "power_report: %s unit %s SRAMs %d %s uW, %.1f%% of the unit" $level $unit $sram_count($unit) \
      [uw $sram_total] [expr {$unit_total > 0 ? 100.0 * $sram_total / $unit_total : 0.0}]]
  }
}
set part_names {}
foreach unit $unit_names {
  if {[info exists part_of($unit)]} {
    set part $part_of($unit)
    if {$part ni $part_names} {
      lappend part_names $part
      set part_count($part) 0
      set part_units($part) 0
      set part_power($part) {0.0 0.0 0.0}
    }
    incr part_count($part) $unit_count($unit)
    incr part_units($part)
    set part_power($part) [add_power $part_power($part) $unit_power($unit)]
  }
}
foreach part $part_names {
  puts [format "power_report: %s sum of %d %-20s %6d cells %s" $level $part_units($part) $part $part_count($part) \
    [power_line $part_power($part)]]
}

# repair buffers that synthesis' kept modules hold stay in their unit
set repair_count {}
set repair_power {}
foreach inst $repair_in_units {
  set unit $unit_of([sta::sta_to_db_inst $inst])
  dict incr repair_count $unit
  dict set repair_power $unit [expr {([dict exists $repair_power $unit] ? [dict get $repair_power $unit] : 0.0) + \
    [tcl::mathop::+ {*}$power_of($inst)]}]
}
foreach unit $unit_names {
  if {[dict exists $repair_count $unit]} {
    puts [format "power_report: %s unit %s holds %d repair buffers, %s uW" $level $unit \
      [dict get $repair_count $unit] [uw [dict get $repair_power $unit]]]
  }
}

# hold cells against the flow's summary, which counts only the names at the level's top
set top_hold 0
foreach inst $leaves {
  if {$bucket_of($inst) eq "hold cells" && [string match hold* [[sta::sta_to_db_inst $inst] getName]]} {
    incr top_hold
  }
}
set handle [open $::env(SUMMARY)]
set summary [read $handle]
close $handle
if {![regexp {hold_buffers (\d+)} $summary -> summary_hold]} {
  fail "no hold_buffers in $::env(SUMMARY)"
}
puts "power_report: $level hold cells $bucket_count(hold cells), $top_hold of them at the level's top, $::env(SUMMARY) hold_buffers $summary_hold"
if {$top_hold != $summary_hold} {
  fail "hold cells at the level's top $top_hold, summary $summary_hold"
}

# drive strength of the hold cells and repair buffers
set members(hold) {}
set members(repair) {}
foreach inst $leaves {
  switch -- $bucket_of($inst) {
    "hold cells" {lappend members(hold) $inst}
    "repair buffers" {lappend members(repair) $inst}
  }
}
foreach {label list} [list "hold cells" $members(hold) "repair buffers" $members(repair) \
    "repair buffers in units" $repair_in_units] {
  set strengths {_1 0 _2 0 _4 0 _8 0 _16 0 other 0}
  foreach inst $list {
    set suffix [expr {[regexp {(_[0-9]+)$} $master_of($inst) -> size] && [dict exists $strengths $size] ? $size : "other"}]
    dict incr strengths $suffix
  }
  puts [format "power_report: %s drive %-23s %s" $level $label [join [lmap {size count} $strengths {format "%s %d" $size $count}] " "]]
}

# flip-flop classes: behind a kit clock gate, free-running and loading a new value in under a quarter of its clock's
# cycles, and the other free-running ones
set classes {gated "rarely loaded" free-running}
foreach class $classes {
  set class_count($class) 0
  set class_power($class) {0.0 0.0 0.0}
  set class_cap($class) 0.0
  set class_clock_power($class) 0.0
}
set unit_classes {}
set sources {}
foreach cell $flops {
  set db [sta::sta_to_db_inst $cell]
  set source $source_of($db)
  dict incr sources $source
  set clocks [get_property $clock_pin_of($cell) clocks]
  if {[llength $clocks] == 0} {
    fail "no clock at [get_full_name $clock_pin_of($cell)]"
  }
  set period [tcl::mathfunc::min {*}[lmap clock $clocks {get_property $clock period}]]
  set load_rate [expr {[lindex $workload($output_of($cell)) 0] * $period * 1e-9}]
  if {$source eq "gate"} {
    set class gated
  } elseif {$load_rate < 0.25} {
    set class "rarely loaded"
  } else {
    set class free-running
  }
  set master $master_of($cell)
  if {![info exists clock_cap($master)]} {
    set capacitance [get_property [get_lib_pins */$master/[get_property $clock_pin_of($cell) lib_pin_name]] capacitance]
    if {![string is double -strict $capacitance]} {
      fail "no clock pin capacitance for $master"
    }
    set clock_cap($master) [sta::capacitance_ui_sta $capacitance]
  }
  set clock_density [lindex $workload($clock_name_of($cell)) 0]
  incr class_count($class)
  set class_power($class) [add_power $class_power($class) $power_of($cell)]
  set class_cap($class) [expr {$class_cap($class) + $clock_cap($master)}]
  set class_clock_power($class) [expr {$class_clock_power($class) + \
    0.5 * $clock_cap($master) * $voltage * $voltage * $clock_density}]
  set unit [expr {[info exists unit_of($db)] ? $unit_of($db) : $bucket_of($cell)}]
  dict incr unit_classes "$unit\n$class"
}
puts "power_report: $level flip-flops [llength $flops], clock traced back to [join [lmap {source count} [lsort -stride 2 $sources] {format "%s %d" $source $count}] ", "], clock pins at $voltage V"
foreach class $classes {
  lassign $class_power($class) internal
  puts [format "power_report: %s flops %-13s %5d own %9.2f uW (internal %9.2f uW), clock pins %8.1f fF %8.2f uW" \
    $level $class $class_count($class) [uw [tcl::mathop::+ {*}$class_power($class)]] [uw $internal] \
    [expr {$class_cap($class) * 1e15}] [uw $class_clock_power($class)]]
}
foreach unit [concat $unit_names [lsearch -all -inline -not -exact $bucket_names unit]] {
  set row [lmap class $classes {expr {[dict exists $unit_classes "$unit\n$class"] ? [dict get $unit_classes "$unit\n$class"] : 0}}]
  if {[tcl::mathop::+ {*}$row] > 0} {
    puts [format "power_report: %s flops of %-31s gated %5d rarely loaded %5d free-running %5d" $level $unit {*}$row]
  }
}
puts "power_report: done $level"
