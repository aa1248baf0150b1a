source flow/lib/clock_distribution.tcl

# the kit's fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks
# repeaters every 100 um put a dozen buffers in each path, and 400 um took the latency from 3.1 to 2.7 ns
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_buffer_distance 400
set clock_tree_options {}
set clock_port_buffers {}

# the SRAMs' clock pins and the core switch's driver belong to the designed distribution below
set early_clock_pins {}
set switch_drivers {u_ring_clock_switch}

set ring_delay_cell sg13g2_dlygate4sd3_1
set ring_delay_step 0.3
set ring_delay_limit 12

# the router's estimate and sign-off's extraction differed by a few tens of picoseconds of hold on the group,
# and every picosecond of margin costs buffers on the top's scan paths, which carry the most endpoints
set hold_margin 0.08
set eco_hold_margin 0.05
set hold_buffer_percent 10

set chain_shift_clock shift_clk0

# in shift every root carries a divider phase, so the phases are timed beside the functional clocks
# and the flow repairs hold along the chains and between the trees
proc define_shift_clocks {} {
  set phases {}
  foreach phase {0 1 2 3} {
    set output [get_pins u_shift_divider/u_phase_buf$phase/X]
    unset_case_analysis $output
    set first [expr {2 * $phase + 1}]
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
      -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] $output
    lappend phases shift_clk$phase
  }
  set_clock_uncertainty -setup 0.2 [get_clocks $phases]
  set_clock_uncertainty -hold 0.05 [get_clocks $phases]
  set_propagated_clock [get_clocks $phases]
  set_clock_groups -physically_exclusive -group [get_clocks $phases] -group [get_clocks {clk ring_clk}]

  # scan inputs feed the top's chains on phase 0 and group g's chains on phase g
  for {set bit 0} {$bit < 20} {incr bit} {
    set phase [expr {$bit < 4 ? 0 : $bit / 4 - 1}]
    set_input_delay 0.0 -clock shift_clk$phase -add_delay [get_ports "scan_in\[$bit\]"]
  }
  # scan_en holds every scan output at 0 outside shift, so the functional clocks never time them
  set_false_path -from [get_clocks {clk ring_clk}] -to [get_ports {scan_out[*]}]
}

# global-route capacity kept free by layer, Metal2 most since crowding it slows the detailed router most,
# though less than in the group, since the band between the groups carries every signal of the top; Metal3 keeps
# only 0.15, since at 0.3 the horizontal layers at the west mouth of the SRAM channel overflowed by 73 after 15 rounds,
# and 0.15 routed the same database without overflow in 25 rounds
set layer_adjustments {Metal2 0.4 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# clock latency from a block's pin to its registers, as the block's timing view gives it
proc view_clock_tree_path {block pin corner kind} {
  set file $::build/../$block/abstract/$block.$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $file"
  }
  set section [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $section -> value]} {
    error "no ${kind}_clock_tree_path on $pin in $file"
  }
  return $value
}

# a block's mean register latency behind its clock pin, which its view carries beside the timing model
proc view_latency {block corner clock} {
  set file $::build/../$block/abstract/$block.$corner.latency
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$clock (\\S+)$" $text -> value]} {
    error "no latency of $clock in $file"
  }
  return $value
}

proc group_lateness {group {clock clk}} {
  expr {[clock_pin_arrival u_group$group/$clock $clock slow] + [view_latency track_group slow $clock] -
    [mean_clock_arrival $clock slow]}
}

# the groups' ring registers are balanced with the top's ring tree: the tree builder counts a block's insertion delay as
# the mean of its view's shortest and longest clock-tree paths, and the shortest is an SRAM's early clock, so the delay
# buffers that it put in front of a late group are taken out, and an early group gets buffers in front of its pin
set block_clock_step 0.1
set block_clock_limit 20
proc removable_delay_chain {group {clock clk}} {
  set net [[[[ord::get_db_block] findInst u_group$group] findITerm $clock] getNet]
  set chain {}
  while {[set driver [net_driver $net]] ne {} && [string match delaybuf* [[$driver getInst] getName]]} {
    foreach load [net_loads $net] {
      if {!([[[$load getInst] getMaster] isBlock] || [string match delaybuf* [[$load getInst] getName]])} {
        return $chain
      }
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc balance_block_clocks {clock} {
  set block [ord::get_db_block]

  foreach group {0 1 2 3} {
    set removed 0
    set added 0
    set pin [[$block findInst u_group$group] findITerm $clock]
    while {[group_lateness $group $clock] > $::block_clock_step / 2 &&
           [llength [set chain [removable_delay_chain $group $clock]]] >= 2} {
      set first [lindex $chain 0]
      set input [[$first findITerm A] getNet]
      set output [[$first findITerm X] getNet]
      foreach load [net_loads $output] {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $output
      incr removed
      estimate_parasitics -placement
    }
    while {$added < $::block_clock_limit && [set late [group_lateness $group $clock]] < -$::block_clock_step} {
      lassign [iterm_center $pin] x y
      insert_cell_before $pin [expr {$late < -0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}] \
        group_${clock}_delay${group}_$added $x $y
      incr added
      estimate_parasitics -placement
    }
    puts [format "u_group%d/%s: %d delay buffers removed, %d added, registers %+.3f ns from the top's mean %.3f ns (slow)" \
      $group $clock $removed $added [group_lateness $group $clock] [mean_clock_arrival $clock slow]]
  }
}

# phase trees: the divider's buffers drove every phase's loads over up to 3 mm of wire, with 1.86 ns of slew at the
# slow corner (run t17), so each load gets its own line of buffers from the divider, one every 400 um along the band
set phase_buffer sg13g2_buf_8
set phase_spacing 400.0
set band_low 800.0
set band_high 1225.0
set phase_heads [dict create]
proc build_phase_trees {} {
  set block [ord::get_db_block]
  set count 0
  foreach phase {0 1 2 3} {
    set driver [find_instance u_shift_divider/u_phase_buf$phase]
    lassign [iterm_center [$driver findITerm X]] start_x start_y
    foreach load [net_loads [[$driver findITerm X] getNet]] {
      lassign [iterm_center $load] end_x end_y
      set run [expr {abs($end_x - $start_x)}]
      set length [expr {$run + abs($end_y - $start_y)}]
      set stages [expr {max(1, int(ceil($length / $::phase_spacing)))}]
      set target $load
      for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        # along the band first, then across it toward the pin
        set distance [expr {$length * $stage / $stages}]
        if {$distance <= $run} {
          set x [expr {$start_x + ($end_x > $start_x ? $distance : -$distance)}]
          set y $start_y
        } else {
          set x $end_x
          set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($distance - $run)}]
        }
        set y [expr {min(max($y, $::band_low), $::band_high)}]
        set cell [insert_cell_before $target $::phase_buffer phase${phase}_tree_$count $x $y]
        set target [$cell findITerm A]
        incr count
      }
      dict set ::phase_heads [[$load getInst] getName] [list $phase [$target getInst]]
    }
  }
  puts "phase trees: $count buffers"
}

# each phase's registers span from its earliest to its latest clock arrival: the top's own on phase 0, measured, and
# each group's from its pin through the view's shortest and longest clock-tree paths
proc phase_spans {corner} {
  set spans [dict create]
  set top {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] shift_clk0] {
    lappend top [sta::time_sta_ui [dict get $corners $corner]]
  }
  dict set spans top [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  foreach phase {0 1 2 3} {
    set pin [clock_pin_arrival u_group$phase/shift_clk shift_clk$phase $corner]
    dict set spans g$phase [list [expr {$pin + [view_clock_tree_path track_group shift_clk $corner min]}] \
      [expr {$pin + [view_clock_tree_path track_group shift_clk $corner max]}]]
  }
  return $spans
}

# adjacent phases rise 10 ns apart at the divider, and 10 ns plus the later phase's earliest arrival less the
# earlier phase's latest arrival apart at the registers
proc phase_separations {corner} {
  set spans [phase_spans $corner]
  lassign [dict get $spans top] top_low top_high
  lassign [dict get $spans g0] group_low group_high
  set low(0) [expr {min($top_low, $group_low)}]
  set high(0) [expr {max($top_high, $group_high)}]
  foreach phase {1 2 3} {
    lassign [dict get $spans g$phase] low($phase) high($phase)
  }
  set separations {}
  foreach phase {0 1 2 3} {
    set next [expr {($phase + 1) % 4}]
    lappend separations [expr {10.0 + $low($next) - $high($phase)}]
  }
  return [list $separations [array get low] [array get high]]
}

# delay wanted on each phase branch: first both clock switches alike, then group 0 centred on the top's registers,
# then the four phases moved so that every adjacent pair stands equally far apart
set phase_trim 0.08
set phase_centre_tolerance 0.1
proc phase_delays {corner} {
  set wanted [dict create core 0.0 ring 0.0 g0 0.0 g1 0.0 g2 0.0 g3 0.0]
  set core [clock_pin_arrival u_core_clock_switch/u_shift_gate/u_cell/CLK shift_clk0 $corner]
  set ring [clock_pin_arrival u_ring_clock_switch/u_shift_gate/u_cell/CLK shift_clk0 $corner]
  if {abs($core - $ring) >= $::phase_trim} {
    dict set wanted [expr {$core > $ring ? "ring" : "core"}] [expr {abs($core - $ring)}]
    return $wanted
  }
  set spans [phase_spans $corner]
  set top_centre [expr {([lindex [dict get $spans top] 0] + [lindex [dict get $spans top] 1]) / 2.0}]
  set group_centre [expr {([lindex [dict get $spans g0] 0] + [lindex [dict get $spans g0] 1]) / 2.0}]
  if {$group_centre < $top_centre - $::phase_centre_tolerance} {
    dict set wanted g0 [expr {$top_centre - $group_centre}]
    return $wanted
  } elseif {$top_centre < $group_centre - $::phase_centre_tolerance} {
    dict set wanted core [expr {$group_centre - $top_centre}]
    dict set wanted ring [expr {$group_centre - $top_centre}]
    return $wanted
  }
  lassign [phase_separations $corner] separations lows highs
  array set low $lows
  array set high $highs
  set width 0.0
  foreach phase {0 1 2 3} {
    set width [expr {$width + $high($phase) - $low($phase)}]
  }
  set even [expr {(40.0 - $width) / 4.0}]
  set shift(0) 0.0
  foreach phase {0 1 2} {
    set next [expr {$phase + 1}]
    set shift($next) [expr {$shift($phase) + $even - 10.0 + $high($phase) - $low($next)}]
  }
  set least [tcl::mathfunc::min $shift(0) $shift(1) $shift(2) $shift(3)]
  foreach branch {core ring g0} {
    dict set wanted $branch [expr {$shift(0) - $least}]
  }
  foreach phase {1 2 3} {
    dict set wanted g$phase [expr {$shift($phase) - $least}]
  }
  return $wanted
}

set phase_delay_cell sg13g2_dlygate4sd3_1
set phase_delay_step 0.6
set phase_trim_cell sg13g2_buf_4
proc balance_phases {} {
  set branches [dict create core u_core_clock_switch/u_shift_gate/u_cell ring u_ring_clock_switch/u_shift_gate/u_cell \
    g0 u_group0 g1 u_group1 g2 u_group2 g3 u_group3]
  set heads [dict create]
  dict for {name entry} $::phase_heads {
    dict for {branch load} $branches {
      if {[string map {\\ {}} $name] eq $load} {
        dict set heads $branch [lindex $entry 1]
      }
    }
  }
  if {[dict size $heads] != 6} {
    error "phase trees: found the heads of [dict keys $heads] only"
  }
  set count 0
  for {set round 0} {$round < 80} {incr round} {
    set inserted 0
    set wanted [phase_delays slow]
    puts "phase delays wanted: [join [lmap {branch delay} $wanted {format %s=%.3f $branch $delay}]]"
    dict for {branch delay} $wanted {
      if {$delay < $::phase_trim} continue
      set head [dict get $heads $branch]
      set box [$head getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set cell [insert_cell_before [$head findITerm A] \
        [expr {$delay >= $::phase_delay_step ? $::phase_delay_cell : $::phase_trim_cell}] phase_delay_${branch}_$count \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      dict set heads $branch $cell
      incr count
      incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    lassign [phase_separations $corner] separations
    puts [format "phase separation at the %s corner: %s ns, %d delay cells" $corner \
      [join [lmap value $separations {format %.3f $value}] " "] $count]
    if {[tcl::mathfunc::min {*}$separations] < 8.0} {
      puts "phase trees: WARNING adjacent phases less than 8 ns apart at the $corner corner"
    }
  }
}

# flat timing derates the clock path inside a group that its view carries as a fixed arc, so the flow repairs hold at
# the groups' pins 0.05 ns beyond the sign-off's uncertainty (flat hold missed by 0.036 ns there in run t18, and
# 0.15 ns more lengthened the hold cell on chan_ready until its setup missed by 0.015 ns); the views keep the
# sign-off's uncertainty
# an uncertainty on a pin replaces the clock's own there, so the setup side is set again at the SDC's 0.2 ns
if {![info exists ::env(VIEW)]} {
  set group_clock_pins [get_pins -quiet {u_group*/clk u_group*/ring_clk}]
  if {[llength $group_clock_pins]} {
    set_clock_uncertainty -setup 0.2 $group_clock_pins
    set_clock_uncertainty -hold 0.1 $group_clock_pins
  }
}

# the tree builder left 0.80 ns of slew on the long nets to the groups' ring pins (run t18), so a top clock net whose
# slew at any load is over 0.6 ns at the slow corner gets a buffer halfway between its driver and its loads, along
# the band
set clock_net_slew 0.6
proc repeat_slow_clock_nets {} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} continue
      foreach load [net_loads $net] {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] == 1 &&
            max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_net_slew} {
          lappend slow $net
          break
        }
      }
    }
    if {![llength $slow]} break
    foreach net $slow {
      set driver [net_driver $net]
      lassign [iterm_center $driver] start_x start_y
      set x 0.0
      set y 0.0
      set loads [net_loads $net]
      foreach load $loads {
        lassign [iterm_center $load] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
      }
      set x [expr {($start_x + $x) / 2.0}]
      set y [expr {min(max(($start_y + $y) / 2.0, $::band_low), $::band_high)}]
      set name clock_repeater_$added
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set dbu [$block getDbUnitsPerMicron]
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
      foreach load $loads {
        $load disconnect
        $load connect $branch
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $branch
      incr added
    }
    estimate_parasitics -placement
  }
  puts "clock nets over $::clock_net_slew ns of slew: $added repeaters"
}

# core clock distribution, as the specification's Top clock distribution draws it: an entry buffer at the clk pin, a
# repeated trunk along the band's centre line to a branch between the two group taps, the core switch on the trunk,
# and the switch's output carried along the same line to the clusters of the top's own registers, below which the
# tree builder completes the tree
set trunk_buffer sg13g2_buf_16
set trunk_pitch 600.0
set tap_buffer sg13g2_buf_8
set keepout_clearance 15.0
set tap_clearance 30.0
set cluster_min_sinks 8

# band, keep-out and SRAM columns as the floorplan placed them
proc clock_floorplan {} {
  set block [ord::get_db_block]
  set south {}
  set north {}
  foreach group [instances_of track_group] {
    set box [$group getBBox]
    if {[$group getOrient] eq "MX"} {
      lappend south [um_of [$box yMax]]
    } else {
      lappend north [um_of [$box yMin]]
    }
  }
  set plan [dict create band_low [tcl::mathfunc::max {*}$south] band_high [tcl::mathfunc::min {*}$north]]
  dict set plan centre [expr {([dict get $plan band_low] + [dict get $plan band_high]) / 2.0}]
  dict set plan die_width [um_of [[$block getDieArea] xMax]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      dict set plan keepout [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
    }
  }
  set columns {}
  foreach sram [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    set box [$sram getBBox]
    lappend columns [list [um_of [$box xMin]] [um_of [$box xMax]]]
  }
  set columns [lsort -unique -real -index 0 $columns]
  if {[llength $columns] != 2 || ![dict exists $plan keepout]} {
    error "clock floorplan: [llength $columns] SRAM columns, keep-out [dict exists $plan keepout]"
  }
  dict set plan columns $columns
  return $plan
}

proc build_clock_distribution {} {
  set block [ord::get_db_block]
  set plan [clock_floorplan]
  set centre [dict get $plan centre]
  set middle [expr {[dict get $plan die_width] / 2.0}]
  lassign [dict get $plan columns] west_column east_column

  # entry buffer at the pin
  set clk [[$block findBTerm clk] getNet]
  set loads [sorted_loads $clk]
  set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [um_of [$port xMax]]
  set port_y [um_of [expr {([$port yMin] + [$port yMax]) / 2}]]
  set entry [place_new_cell $::trunk_buffer clk_entry [expr {$port_x + 8.0}] $port_y]
  [$entry findITerm A] connect $clk
  set entry_net [new_clock_net clk_entry_net]
  [$entry findITerm X] connect $entry_net

  # group pins by column, one tap between each mirrored pair
  set pairs [dict create]
  set others {}
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      lassign [iterm_center $load] x y
      dict lappend pairs [format %.2f $x] $load
    } else {
      lappend others $load
    }
  }
  set tap_xs [lsort -real [dict keys $pairs]]
  if {[llength $tap_xs] != 2 || [llength $others] != 1} {
    error "clock distribution: group pins in [llength $tap_xs] columns and [llength $others] other loads on clk"
  }

  # the core switch sits on the centre line midway across the die
  set switch_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_core_clock_switch/* [plain_name $inst]]} {
      lappend switch_cells $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $switch_cells] {
    set dbu [$block getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($middle * $dbu)}] [expr {round($centre * $dbu)}]
  }

  # a tap stands under its pin column, or beside the SRAM column that the column crosses, since only TopMetal1,
  # where the band's supply pairs run, crosses an SRAM upright
  set taps {}
  foreach x $tap_xs {
    set tap_x $x
    foreach column [dict get $plan columns] {
      lassign $column low high
      if {$x > $low && $x < $high} {
        set tap_x [expr {$x - $low < $high - $x ? $low - $::tap_clearance : $high + $::tap_clearance}]
      }
    }
    lappend taps [list $tap_x [dict get $pairs $x]]
  }

  # trunk from the entry to a branch buffer midway between the two taps, and from there one line to each, so that
  # both pairs of groups sit behind equal trunks
  lassign [lindex $taps 0] west_x west_pins
  lassign [lindex $taps 1] east_x east_pins
  set branch_x [expr {($west_x + $east_x) / 2.0}]
  set trunk [trunk_line $plan $entry_net [expr {$port_x + 8.0}] $branch_x $centre clk_trunk]
  set branch [place_new_cell $::trunk_buffer clk_trunk_branch $branch_x $centre]
  [$branch findITerm A] connect [lindex $trunk end 2]
  set branch_net [new_clock_net clk_trunk_branch_net]
  [$branch findITerm X] connect $branch_net
  set west [trunk_line $plan $branch_net $branch_x $west_x $centre clk_trunk_west]
  set east [trunk_line $plan $branch_net $branch_x $east_x $centre clk_trunk_east]
  tap $west $west_pins $::tap_buffer clk_tap_0 $west_x $centre
  tap $east $east_pins $::tap_buffer clk_tap_1 $east_x $centre
  move_load [lindex $others 0] [segment_at $trunk $middle]

  # the switch's output to the clusters, west and east along the same line
  set switch_net [[[find_instance u_core_clock_switch/u_or] findITerm X] getNet]
  set core_loads {}
  foreach load [sorted_loads $switch_net] {
    if {![[[$load getInst] getMaster] isBlock]} {
      lappend core_loads $load
    }
  }
  set root [place_new_cell $::trunk_buffer core_trunk_root $middle $centre]
  [$root findITerm A] connect $switch_net
  set root_net [new_clock_net core_trunk_root_net]
  [$root findITerm X] connect $root_net

  # clusters between the keep-out's west edge, the SRAM columns' outer edges and the gap between the columns, the
  # clock gates of a region apart from its registers, since a gated branch is about a clock gate and a tree deeper
  set bounds [list [lindex [dict get $plan keepout] 0] [lindex $west_column 0] \
    [expr {([lindex $west_column 1] + [lindex $east_column 0]) / 2.0}] [lindex $east_column 1]]
  set regions {west keepout west_column east_column east}
  set members [dict create]
  foreach load $core_loads {
    lassign [iterm_center $load] x y
    set region 0
    foreach bound $bounds {
      if {$x >= $bound} {
        incr region
      }
    }
    set kind [expr {[[$load getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
    dict lappend members [lindex $regions $region]_$kind $load
  }
  # a register cluster of fewer sinks than a leaf joins the nearest region's register cluster
  foreach name [lsort [dict keys $members]] {
    if {![dict exists $members $name] || ![regexp {^(.*)_(registers)$} $name -> region kind] ||
        [llength [dict get $members $name]] >= $::cluster_min_sinks} continue
    set position [lsearch $regions $region]
    set nearest {}
    foreach step {1 -1 2 -2 3 -3 4 -4} {
      set other [lindex $regions [expr {$position + $step}]]_$kind
      if {$position + $step >= 0 && [dict exists $members $other]} {
        set nearest $other
        break
      }
    }
    if {$nearest ne {}} {
      dict lappend members $nearest {*}[dict get $members $name]
      dict unset members $name
      puts "core cluster $name joins $nearest"
    }
  }
  set roots {}
  foreach name [lsort [dict keys $members]] {
    set x 0.0
    set y 0.0
    set count [llength [dict get $members $name]]
    foreach load [dict get $members $name] {
      lassign [iterm_center $load] load_x load_y
      set x [expr {$x + $load_x / $count}]
      set y [expr {$y + $load_y / $count}]
    }
    set y [expr {min(max($y, [dict get $plan band_low] + 20.0), [dict get $plan band_high] - 20.0)}]
    lappend roots [list $name [clear_of_keepout $plan $x $y] $y $count]
  }
  set xs [lmap root $roots {lindex $root 1}]
  set segments [concat \
    [trunk_line $plan $root_net $middle [expr {min($middle, [tcl::mathfunc::min {*}$xs])}] $centre core_trunk_west] \
    [trunk_line $plan $root_net $middle [expr {max($middle, [tcl::mathfunc::max {*}$xs])}] $centre core_trunk_east]]
  set cluster_nets {}
  foreach root $roots {
    lassign $root name x y count
    set cell [tap $segments [dict get $members $name] $::tap_buffer clk_cluster_$name $x $y]
    lappend cluster_nets [[$cell findITerm X] getNet]
    puts [format "core cluster %s: %d sinks, root at %.1f %.1f" $name $count $x $y]
  }

  # SRAM clock pins on their own taps off the core trunk, one between each column's facing pins
  set sram_pins [dict create]
  foreach sram [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    set pin [$sram findITerm A_CLK]
    lassign [iterm_center $pin] x y
    dict lappend sram_pins [format %.2f $x] $pin
    $pin disconnect
  }
  set index 0
  foreach x [lsort -real [dict keys $sram_pins]] {
    tap $segments [dict get $sram_pins $x] $::tap_buffer sram_clock_$index $x $centre
    incr index
  }

  puts "clock trunk: [llength $trunk] segments to the branch, [llength $west] west and [llength $east] east to the taps,\
 [llength $segments] core segments"

  # the tree builder completes the clusters, every gated branch and the other clocks' nets
  set tree_nets [lmap net $cluster_nets {$net getName}]
  foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && $gated ne "" && ![string match *_clock_switch/* [plain_name $inst]] && [$gated getNet] ne "NULL"} {
      lappend tree_nets [[$gated getNet] getName]
    }
  }
  lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName] [[[$block findBTerm test_clk] getNet] getName] \
    [[[[find_instance u_ring_clock_switch/u_or] findITerm X] getNet] getName]
  return [lsort -unique $tree_nets]
}

proc branch_latency {group_latency kind pins} {
  if {$kind eq "group"} {
    return [expr {[tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_arrival $pin clk slow}]] + $group_latency}]
  }
  return [mean_arrival_of $pins slow]
}

# each branch of the core tree is brought to the latest: a group pair's registers at its tap's pin arrival plus the
# group's mean latency behind its pin, and each cluster at its registers' mean
set latency_limit 3.5

proc balance_clock_distribution {} {
  repeat_slow_clock_nets
  estimate_parasitics -placement
  set group_latency [view_latency track_group slow clk]

  set in_series [trim_gated_trees clk_cluster_*_gates]
  set branches {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    set name [$inst getName]
    if {[string match clk_tap_* $name]} {
      set pins {}
      foreach load [net_loads [[$inst findITerm X] getNet]] {
        lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend branches [list $name group $pins $inst]
    } elseif {[string match clk_cluster_* $name]} {
      lappend branches [list $name cluster [registers_below $inst] $inst]
    }
  }
  balance_branches $branches [list branch_latency $group_latency] $in_series
  check_sram_clocks
}
