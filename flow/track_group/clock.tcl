source flow/lib/clock_distribution.tcl

# the ring clock's tree is the tree builder's, in the sizes of the core distribution's levels below
set clock_buffers {sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_buffer_distance 400
set clock_tree_options {-tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2}
# shift_clk reaches both switches, so it gets a buffer of its own at the pin
set clock_port_buffers {shift_clk}

# both bank clock pins join the tree after it is built, one buffer below the root, so that the
# registers that launch into the banks are clocked later than the banks (the SRAM's input hold)
set early_clock_pins {RM_IHPSG13_1P_256x64_c2_bm_bist A_CLK}
# the core switch's output is driven by the distribution's root below
set switch_drivers {u_ring_clock_switch}

set ring_delay_cell sg13g2_dlygate4sd3_1
set ring_delay_step 0.3
set ring_delay_limit 12

# the first routed group, repaired with a margin of 0.05 ns here, missed port hold by up to 0.03 ns at
# sign-off, so the group keeps more in hand, which its few hold endpoints make cheap
set hold_margin 0.15
set eco_hold_margin 0.05
set hold_buffer_percent 6

# in shift both roots carry the shift clock, so it is timed beside the functional clocks
# and the flow repairs hold between the two trees and along the chains
proc define_shift_clocks {} {
  unset_case_analysis [get_ports shift_clk]
  create_clock -name shift_clk -period 40.0 [get_ports shift_clk]
  set_clock_uncertainty -setup 0.2 [get_clocks shift_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks shift_clk]
  set_propagated_clock [get_clocks shift_clk]
  set_clock_groups -physically_exclusive -group [get_clocks shift_clk] -group [get_clocks {clk ring_clk}]
  # scan_en holds every scan output at 0 outside shift, so the functional clocks never time them
  set_false_path -from [get_clocks {clk ring_clk}] -to [get_ports {scan_out[*]}]
}
set chain_shift_clock shift_clk

# on the designed tree's placement the incremental router's usage count underflowed at the first setup move of the
# global-route repair (GRT-0228, trial p3), so the group repairs on the first route's parasitics and is routed again
set grt_incremental_repair 0

# global-route capacity kept free by layer, Metal2 most since crowding it slows the detailed router most
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# core clock distribution, as the specification's Group clock distribution draws it: a root beside the core switch, a
# trunk up to the die's centre line and along it to a branch at the middle, which drives a root for each column of
# the die; each column's registers, and each clock gate's, sit below a level of branch buffers and a level of leaves
set trunk_buffer sg13g2_buf_16
set trunk_pitch 600.0
set tap_buffer sg13g2_buf_8
# a column root drives up to eight branches across the column's height, and an sg13g2_buf_8 there gave its branches
# edges from 0.10 to 0.18 ns with the load, which spread the columns' registers by 0.07 ns once extracted (trial p4)
set column_buffer sg13g2_buf_16
# a branch drives up to eight leaves over 300 um, and an sg13g2_buf_4 there took 0.22 to 0.36 ns with the load once
# routed, which set the chan_ready lanes' registers 0.2 ns before the group's mean (trial p5)
set branch_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_2
set region_columns 8
set leaf_spread 100.0
set branch_spread 300.0
set macro_clearance 10.0

# a cell that would stand on an SRAM moves out past its nearer long edge
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]] x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min - $::macro_clearance && $y < $y_max + $::macro_clearance} {
      set y [expr {$y - $y_min < $y_max - $y ? $y_min - $::macro_clearance : $y_max + $::macro_clearance}]
    }
  }
  return $y
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [iterm_center $load] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  return [list $x $y]
}

# loads in groups of at most size and at most spread micrometres across, halved across the longer side of their
# spread so that each half holds a whole number of groups
proc split_loads {loads size spread} {
  set points [lmap load $loads {concat [iterm_center $load] [list $load]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $size && max($width, $height) <= $spread)} {
    return [list $loads]
  }
  set groups [expr {max(2, int(ceil([llength $loads] / double($size))))}]
  set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {max(1, int(round([llength $loads] * ($groups / 2) / double($groups))))}]
  return [concat [split_loads [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 2}] $size $spread] \
    [split_loads [lmap point [lrange $points $first end] {lindex $point 2}] $size $spread]]
}

# a buffer at each group's centroid driving it; the buffers' inputs
proc drive_groups {loads master spread name} {
  set inputs {}
  set index 0
  foreach group [split_loads $loads $::clock_fanout_limit $spread] {
    lassign [centroid $group] x y
    set cell [place_new_cell $master ${name}_$index $x [clear_of_macros $x $y]]
    set net [new_clock_net ${name}_${index}_net]
    [$cell findITerm X] connect $net
    foreach load $group {
      move_load $load $net
    }
    lappend inputs [$cell findITerm A]
    incr index
  }
  return $inputs
}

# leaves of up to eight clock pins within 100 um, and levels of branches of up to eight within 300 um above them
# until eight or fewer are left for the root to drive
proc build_levels {loads name} {
  set inputs [drive_groups $loads $::leaf_buffer $::leaf_spread clk_leaf_$name]
  set level 0
  while {$level == 0 || [llength $inputs] > $::clock_fanout_limit} {
    set inputs [drive_groups $inputs $::branch_buffer $::branch_spread clk_branch_${name}_$level]
    incr level
  }
  return $inputs
}

proc build_clock_distribution {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um_of [$die xMax]]
  set centre [expr {[um_of [$die yMax]] / 2.0}]
  set middle [expr {$width / 2.0}]

  # root beside the switch
  set switch [find_instance u_core_clock_switch/u_or]
  set switch_net [[$switch findITerm X] getNet]
  set loads [sorted_loads $switch_net]
  lassign [iterm_center [$switch findITerm X]] switch_x switch_y
  set root [place_new_cell $::trunk_buffer core_trunk_root $switch_x $switch_y]
  [$root findITerm A] connect $switch_net
  set net [new_clock_net core_trunk_root_net]
  [$root findITerm X] connect $net

  # up to the centre line and west along it to the branch, repeaters evenly spaced along the way
  set rise [expr {$centre - $switch_y}]
  set run [expr {$switch_x - $middle}]
  set stages [expr {max(1, int(ceil(($rise + $run) / $::trunk_pitch)))}]
  set lead_nets [list $net]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {($rise + $run) * $stage / $stages}]
    set x [expr {$along <= $rise ? $switch_x : $switch_x - ($along - $rise)}]
    set y [expr {$along <= $rise ? $switch_y + $along : $centre}]
    set repeater [place_new_cell $::trunk_buffer core_trunk_$stage $x $y]
    [$repeater findITerm A] connect $net
    set net [new_clock_net core_trunk_${stage}_net]
    [$repeater findITerm X] connect $net
    lappend lead_nets $net
  }
  set branch [place_new_cell $::trunk_buffer core_trunk_branch $middle $centre]
  [$branch findITerm A] connect $net
  set branch_net [new_clock_net core_trunk_branch_net]
  [$branch findITerm X] connect $branch_net

  # registers by column of the die, and the clock gates apart
  set columns [dict create]
  set gates {}
  foreach load $loads {
    if {[[$load getInst] findITerm GCLK] ne "NULL"} {
      lappend gates $load
      continue
    }
    lassign [iterm_center $load] x y
    dict lappend columns [expr {min($::region_columns - 1, int($x / ($width / $::region_columns)))}] $load
  }

  # a root for each column on the branch's net, at its registers' centroid
  foreach column [lsort -integer [dict keys $columns]] {
    set members [dict get $columns $column]
    lassign [centroid $members] x y
    set y [clear_of_macros $x $y]
    set inputs [build_levels $members column_$column]
    tap [list [list $middle $middle $branch_net]] $inputs $::column_buffer clk_cluster_column_$column $x $y
    puts [format "core cluster column_%d: %d sinks, %d branches, root at %.1f %.1f" $column [llength $members] \
      [llength $inputs] $x $y]
  }

  # a clock gate and its weak output stand about half a nanosecond deeper than a column's root, so the gates' roots
  # hang on the root's own net, two repeaters ahead of the branch
  set gate_nets [lindex $lead_nets 0]
  set gates [lsort -real -index 0 [lmap gate $gates {list [lindex [iterm_center $gate] 0] $gate}]]
  set count [expr {int(ceil([llength $gates] / double($::clock_fanout_limit)))}]
  set size [expr {int(ceil([llength $gates] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set members [lmap entry [lrange $gates [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $entry 1}]
    lassign [centroid $members] x y
    tap [list [list $x $x $gate_nets]] $members $::tap_buffer clk_cluster_gates_$index $x [clear_of_macros $x $y]
    puts [format "core cluster gates_%d: %d clock gates, root at %.1f %.1f" $index [llength $members] $x $y]
  }

  # below each functional clock gate
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [string match *_clock_switch/* [plain_name $inst]] || [$gated getNet] eq "NULL"} continue
    set gated_net [$gated getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [file dirname [plain_name $inst]] _]
    # the gate's own output is weak, so a driver beside it carries the tree, which may span the die
    set inputs [build_levels [sorted_loads $gated_net] $name]
    lassign [iterm_center $gated] x y
    set driver [place_new_cell $::tap_buffer clk_gate_driver_$name $x $y]
    [$driver findITerm A] connect $gated_net
    set driven [new_clock_net clk_gate_driver_${name}_net]
    [$driver findITerm X] connect $driven
    foreach input $inputs {
      move_load $input $driven
    }
    puts [format "gated tree %s: %d sinks, %d branches" [plain_name $inst] [llength [registers_below $inst]] \
      [llength $inputs]]
  }
  puts [format "clock trunk: %d segments to the branch at %.1f %.1f" $stages $middle $centre]

  # the tree builder builds only the ring clock's tree
  return [list [[[[find_instance u_ring_clock_switch/u_or] findITerm X] getNet] getName]]
}

# a root is raised when it is at least half the smallest cell's delay short of the target, so that the roots stand
# within 0.075 ns either side of it; with the top's 0.06 ns a column 0.08 ns early kept the chan_ready lanes'
# registers ahead of the group's mean, against which their input budget is taken (trial p6)
set balance_tolerance 0.075

# every root of the core tree is brought to the latest at its registers' mean, which the top's distribution then
# balances to; placement parasitics read about a quarter more than the final views (2.03 against 1.60 ns for release
# 1.3's tree), and past 1.9 ns in the views the top's registers would stand beyond its 3.5 ns limit
set latency_limit 2.4

proc balance_clock_distribution {} {
  set in_series [trim_gated_trees clk_cluster_gates_*]
  set branches {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {[string match clk_cluster_* [$inst getName]]} {
      lappend branches [list [$inst getName] cluster [registers_below $inst] $inst]
    }
  }
  balance_branches $branches register_latency $in_series
  check_sram_clocks
}

proc register_latency {kind pins} {
  return [mean_arrival_of $pins slow]
}
