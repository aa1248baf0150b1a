source flow/lib/openroad.tcl
source flow/lib/report.tcl
source flow/lib/boundary_diodes.tcl

read_db $build/fix.odb
read_repair_views
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the fix stage judged its nets before its own reroute, which lengthened some (read_data[50] ended 50 fF over its
# capacitance limit in run t21), so this pass reads the routed result again, with the fix stage's corner spread
foreach {name value} {fix_slow_scale 1.12 fix_clock_pin_slew 0.2 post_clock_slew 0.6 post_repeater_spacing 400.0
  post_clock_pin_upsize 1} {
  if {![info exists $name]} {
    set $name $value
  }
}
set source [open $build/fix.spef]
set nominal [read $source]
close $source
foreach {corner scale} [list slow $fix_slow_scale fast 0.88] {
  set handle [open $build/post.$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner $build/post.$corner.spef
}
set ::clock_tree_built 1
read_constraints
release_test_inputs
source flow/$design/clock.tcl

set_parasitic_estimates
set_dont_use $repair_dont_use
report_stage post_before_repair

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# setup by sizing alone, so that every net keeps its extracted wire; with the slow corner widened past the
# sign-off's, a path that this leaves at zero keeps a few tens of picoseconds at sign-off (the final stage of run t22
# read -0.007 ns from cw_valid into cw_ready, whose register sits 0.37 ns before the port budget's reference)
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -repair_tns 100

# slew and capacitance over the limit: the next drive strength, or a buffer beside a driver that has none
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
    puts "post: a buffer after [get_full_name $cell] ($master) for $pin_name"
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_object \
      -load_pins [get_pins -of_objects $net_object -filter "direction == input"] \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name post_slew_buffer${slew_buffers}_ -net_name post_slew_net${slew_buffers}_
    incr slew_buffers
    continue
  }
  puts "post: [get_full_name $cell] $master to $larger for $pin_name"
  replace_cell $cell $larger
}

# in test mode a reset goes from its port through the bypass multiplexers straight to each hardened block's pin, and
# the flow times that path against the block's view, whose check counts the block's own clock latency, so the
# buffers on it stay weak; the block's sign-off takes the pin 2.5 ns after the port (rst_n reached u_group2 at
# 3.44 ns through three sg13g2_buf_2 in run c20, and flat timing inside the group missed the ports' 7.5 ns bound by
# 0.338 ns in shift and capture), so every buffer on the way from a reset port to a block is taken to sg13g2_buf_8.
# The distribution register's path through the multiplexers is as weak in func (a sg13g2_sdfrbpq_1 that synthesis
# shares among the four groups, a sg13g2_buf_2 and a sg13g2_mux2_1 took 2.97 ns to u_group1 in run c27, and flat
# recovery inside the group missed by 0.125 ns), so the cells on every path into a block's reset pin are sized up.
set reset_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port_name {rst_n ring_rst_n} {
    if {[$inst findITerm $port_name] eq "NULL"} continue
    set endpoint [get_pins [$inst getName]/$port_name]
    # each search frees the paths of the one before it, so each list is read before the next search
    set searches [list [list -to $endpoint -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint]]
    foreach port [get_ports -quiet $port_name] {
      lappend searches [list -from $port -to $endpoint]
    }
    foreach search $searches {
      foreach path [find_timing_paths {*}$search -path_delay max] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output"} continue
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set larger {}
          if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 8} {
            set larger sg13g2_buf_8
          } elseif {[regexp {^sg13g2_(mux2|s?dfrbpq)_1$} $master -> base]} {
            set larger sg13g2_${base}_2
          }
          if {$larger ne {}} {
            dict set reset_cells [get_full_name $cell] $larger
          }
        }
      }
    }
  }
}
dict for {name larger} $reset_cells {
  puts "post: $name [get_property [get_cells $name] ref_name] to $larger on a path into a block's reset pin"
  replace_cell [get_cells $name] $larger
}

# a clock load far from its driver gets a line of repeaters of its own, one every spacing along the way (a clock
# gate 1.3 mm from its leaf buffer read 0.846 ns of slew at the slow corner in run t21, against 0.75)
set slow_loads {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $post_clock_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq {} || [[[$iterm getInst] getMaster] isBlock]} continue
  # a diode is no load to repeat to, and a repeater would take it off the net that it protects (run c29's top gave
  # two ring_clk diodes a repeater each, whose nets the extraction then left without parasitics)
  if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
  lappend slow_loads $iterm
}
set repeaters 0
foreach load $slow_loads {
  set net [$load getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} continue
  set box [$driver getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set box [$load getBBox]
  set end_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set end_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set run [expr {abs($end_x - $start_x)}]
  set length [expr {$run + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $post_repeater_spacing)) - 1)}]
  set target $load
  for {set stage $count} {$stage >= 1} {incr stage -1} {
    set distance [expr {$length * $stage / ($count + 1)}]
    if {$distance <= $run} {
      set x [expr {$start_x + ($end_x > $start_x ? $distance : -$distance)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($distance - $run)}]
    }
    set name post_clock_repeater$repeaters
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set source_net [$target getNet]
    $target disconnect
    $target connect $branch
    [$cell findITerm X] connect $branch
    [$cell findITerm A] connect $source_net
    set target [$cell findITerm A]
    incr repeaters
  }
  puts [format "post: %d repeaters over %.0f um to %s/%s" $count $length [[$load getInst] getName] \
    [[$load getMTerm] getName]]
}

# the fix stage's reroute can lengthen a leaf net whose other registers it left alone (three slot registers of
# the column assembler read 249 ps at the typical corner in run c10, against the sign-off's 150 ps), so every
# register clock pin still over the fix stage's threshold at the slow corner gets a buffer of its own beside it
# where the level keeps post_clock_pin_upsize at 0; otherwise its tree buffer first goes up in drive strength,
# because each buffer beside a register loads a weak leaf further (run c18's group: a seed-gate leaf of
# sg13g2_buf_2 with eight loads, two of them such buffers, left its other registers at 153 ps, and five more
# buffers left the last one at 225 ps)
set clock_pin_buffers 0
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $fix_clock_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set cell [get_cells -of_objects $driver]
  while {$post_clock_pin_upsize &&
         [regexp {^sg13g2_buf_(\d+)$} [get_property $cell ref_name] -> size] && $size < 16 &&
         max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $fix_clock_pin_slew} {
    set larger sg13g2_buf_[expr {$size * 2}]
    puts "post: [get_full_name $cell] sg13g2_buf_$size to $larger for [get_full_name $pin]"
    replace_cell $cell $larger
  }
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $fix_clock_pin_slew} continue
  set name post_clock_pin_buffer$clock_pin_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  puts "post: $name for [get_full_name $pin]"
  incr clock_pin_buffers
}

# the repeaters clock their branch later, and stronger cells are faster, so hold is repaired again; the repeaters'
# new nets take estimated wires and every other net keeps its extracted one, since with the whole design on
# estimates a scan path left at +0.06 ns here read -0.024 ns once extracted (trial d4)
if {$repeaters > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/post.$corner.spef
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
report_stage post_after_repair

refresh_boundary_diodes post

# only new and resized cells move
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
puts "post: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/post.congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[dict size $touched] > 0} {
  detailed_route -output_drc $build/post.drc.rpt -droute_end_iter 64 -verbose 1
  remove_fillers
  for {set round 0} {$round < 3 && [check_antennas -report_file $build/post.antenna.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    global_connect
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/post.drc.rpt -droute_end_iter 64 -verbose 1
    remove_fillers
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
if {[check_antennas -report_file $build/post.antenna.rpt] > 0} {
  error "antenna violations remain after the post-route pass, see $build/post.antenna.rpt"
}
write_db $build/post.odb
report_hold_buffers post
