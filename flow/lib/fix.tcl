source flow/lib/openroad.tcl
source flow/lib/report.tcl
source flow/lib/boundary_diodes.tcl

read_db $build/eco.odb
read_repair_views
set block [ord::get_db_block]

# the ECO's extracted parasitics, with the slow and fast corners spread as in the final views (a level may widen the
# slow one), before the constraints, since the port budgets take the mean clock arrival that they give
foreach {name value} {fix_slow_scale 1.12 fix_clock_pin_slew 0.2 fix_hold_rounds 0} {
  if {![info exists $name]} {
    set $name $value
  }
}
set source [open $build/eco.spef]
set nominal [read $source]
close $source
foreach {corner scale} [list slow $fix_slow_scale fast 0.88] {
  set handle [open $build/fix.$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner $build/fix.$corner.spef
}

# shift mode, which the earlier stages never see with its own port budgets: a group's phase reaches only its clock
# pin at the top, so scan inputs and outputs on that phase need hold delay that functional mode does not
set ::clock_tree_built 1
set sdc_file constraints/$design/shift.sdc
read_constraints
source flow/$design/clock.tcl
set_parasitic_estimates
set_dont_use $repair_dont_use
report_stage fix_before_repair

# nets that still break the antenna rule after the ECO's own repair
check_antennas -report_file $build/fix_before.antenna.rpt
set report [open $build/fix_before.antenna.rpt]
set violating {}
set net_name {}
foreach line [split [read $report] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net_name $name
  } elseif {[string match *VIOLATED* $line] && $net_name ni $violating} {
    lappend violating $net_name
  }
}
close $report
puts "fix: [llength $violating] nets over the antenna rule: $violating"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
remove_fillers

# a block's abstract has no antenna values, so a long net from a block's output gets a buffer at that output:
# the gate then sees a short wire, and the long wire is held by the new buffer's drain
set count 0
foreach name $violating {
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {} || ![[[$driver getInst] getMaster] isBlock]} {
    puts "fix: $name is left to the antenna repair after routing, since no block drives it"
    continue
  }
  set pin [$driver getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set net_object [get_nets [string map {[ \\[ ] \\]} $name]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net $net_object \
    -load_pins [get_pins -of_objects $net_object -filter "direction == input"] -location [list $x $y] \
    -buffer_name antenna_buffer${count}_ -net_name antenna_net${count}_
  incr count
}

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# the repair can leave a few endpoints short (RSZ-0064), so where a level asks for it each one left gets a delay cell
# in front of it, a round at a time
for {set round 0} {$round < $fix_hold_rounds} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend short $pin
    }
  }
  if {![llength $short]} break
  foreach pin $short {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
      -buffer_name hold_end${round}_ -net_name hold_end_net${round}_
  }
  puts "fix: [llength $short] hold endpoints given a delay cell in round $round"
}

# the resizer judges a routed net by its own wire estimate, so a net that extraction still finds over a slew or
# capacitance limit has its driver taken to the next drive strength of the same cell, or where the kit has none, a
# buffer beside the driver to carry the wire
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set violators [sta::redirect_string_end]
set repaired [dict create]
set slew_buffers 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net_object [get_nets -of_objects [get_pins $pin_name]]
  set driver [lindex [get_pins -of_objects $net_object -filter "direction == output"] 0]
  if {[dict exists $repaired [get_full_name $driver]]} continue
  dict set repaired [get_full_name $driver] 1
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set larger {}
  if {[regexp {^(.*)_(\d+)$} $master -> base size]} {
    foreach strength {2 4 8 16} {
      if {$strength > $size && [llength [get_lib_cells -quiet */${base}_$strength]]} {
        set larger ${base}_$strength
        break
      }
    }
  }
  if {$larger eq {}} {
    set location [[sta::sta_to_db_inst $cell] getLocation]
    set dbu [$block getDbUnitsPerMicron]
    puts "fix: a buffer after [get_full_name $cell] ($master) for $pin_name"
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_object \
      -load_pins [get_pins -of_objects $net_object -filter "direction == input"] \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name slew_buffer${slew_buffers}_ -net_name slew_net${slew_buffers}_
    incr slew_buffers
    continue
  }
  puts "fix: [get_full_name $cell] $master to $larger for $pin_name"
  replace_cell $cell $larger
}

# the sign-off holds every register clock pin to 150 ps of slew at the typical corner, and a register that the tree
# builder left on a long branch net missed it (198 ps in run g10, 165 ps in run t18), so a register clock pin over the
# level's threshold at the slow corner gets a buffer of its own beside it
set clock_pin_buffers 0
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $fix_clock_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set name clock_pin_buffer$clock_pin_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  puts "fix: $name for [get_full_name $pin]"
  incr clock_pin_buffers
}

refresh_boundary_diodes fix

# only new and resized cells move, so that the paths that this stage does not touch keep their timing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net of a new, moved or resized cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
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
puts "fix: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/fix.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/fix.drc.rpt -droute_end_iter 64 -verbose 1

# the new hold cells' nets can break the antenna rule in turn, and a diode does not always settle a net in one round
remove_fillers
for {set round 0} {$round < 3 && [check_antennas -report_file $build/fix.antenna.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  global_connect
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/fix.drc.rpt -droute_end_iter 64 -verbose 1
  remove_fillers
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[check_antennas -report_file $build/fix.antenna.rpt] > 0} {
  error "antenna violations remain after the fix, see $build/fix.antenna.rpt"
}
write_db $build/fix.odb
report_hold_buffers fix
