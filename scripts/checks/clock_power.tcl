# usage: LEVEL=track_group LAYOUT=final.odb SPEF=typ.spef SDC=func.sdc ACTIVITY=activity.tcl [GROUP_LIB=track_group.typ.lib]
#   openroad -exit clock_power.tcl
set level $::env(LEVEL)
set liberties [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
if {$level eq "track_formatter"} {
  lappend liberties $::env(GROUP_LIB)
}
# SPEF=placement estimates the wires from placement, for judging a stage before extraction
set inputs [concat $liberties $::env(LAYOUT) $::env(SDC) $::env(ACTIVITY)]
if {$::env(SPEF) ne "placement"} {
  lappend inputs $::env(SPEF)
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "clock_power: FAIL $level missing input $input"
    exit 1
  }
}

# purpose of a clock network cell by instance name, first match wins
# the gate row also takes every slgcp and lgcp cell, whatever its name
set gate_purpose "clock gate or switch"
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set delay_purpose "delay for balance"
set purposes [list \
  [list $gate_purpose {u_*_clock_switch/*}] \
  {"entry buffer" {clk_entry*}} \
  {"trunk repeater" {clk_trunk_* core_trunk_* clock_repeater_* phase*_tree_*}} \
  {"tap or cluster driver" {clk_tap_* clk_cluster_* clk_gate_driver_* clock_split_* *_clock_switch_driver* sram_clock_*}} \
  [list $delay_purpose {clk_balance_* delaybuf_* core_delay_* group_*clk_delay* ring_delay* phase_delay_*}] \
  {"leaf or branch buffer" {clk_leaf_* clk_branch_*}} \
  {"tree builder's buffer" {clkbuf_*}} \
  {"post-route pin buffer" {clock_pin_buffer* post_clock_pin_buffer*}}]

# workload activity
source [file join [file dirname [info script]] power_inputs.tcl]
set workload_dict [read_workload $::env(ACTIVITY) clock_power $level]
array set workload $workload_dict

# design
foreach liberty $liberties {
  read_liberty $liberty
}
read_db $::env(LAYOUT)
if {$::env(SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 0} {
  puts -nonewline $annotation
  puts "clock_power: FAIL $level nets without parasitics in $::env(SPEF)"
  exit 1
}

read_checked_sdc $::env(SDC) "clock_power: FAIL $level"
set annotated [annotate_workload $workload_dict]
puts "clock_power: $level workload [array size workload] entries, $annotated pins and ports annotated"

# power groups as report_power prints them
set report [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
puts -nonewline $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $report -> internal switching leakage total] ||
      ![string is double -strict $internal] || ![string is double -strict $switching] ||
      ![string is double -strict $leakage] || ![string is double -strict $total]} {
    puts "clock_power: FAIL $level report_power group $group does not parse"
    exit 1
  }
  set group_power($group) [list $internal $switching $leakage $total]
  puts [format "clock_power: %s report_power %-13s internal %9.2f switching %9.2f leakage %7.3f total %9.2f uW" \
    $level $group [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
set clock_group_total [lindex $group_power(Clock) 3]
if {$clock_group_total <= 0} {
  puts "clock_power: FAIL $level clock group total $clock_group_total W"
  exit 1
}

# clock network cells
# a clock net is a net whose driver OpenSTA counts as clock network (sta::is_clock), the test behind report_power's
# Clock group, and the layout's CLOCK nets are only compared with these below. A cell is taken when any of its
# outputs drives a clock net, while report_power's group takes it only when all of them do.
set scene [sta::cmd_scene]
set cells {}
set clock_nets {}
set input_nets {}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {![string match sg13g2_* $master]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_outputs {}
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      lappend clock_outputs $pin
    }
  }
  if {$clock_outputs eq ""} {
    continue
  }

  set name [string map {\\ {}} [get_full_name $inst]]
  set purpose other
  foreach row $purposes {
    foreach pattern [lindex $row 1] {
      if {[string match $pattern $name]} {
        set purpose [lindex $row 0]
        break
      }
    }
    if {$purpose ne "other"} {
      break
    }
  }
  foreach pattern $gate_masters {
    if {[string match $pattern $master]} {
      set purpose $gate_purpose
    }
  }
  if {$purpose eq $gate_purpose} {
    set part "clock gates"
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    set part "tree cells"
  } else {
    set part "other cells"
  }
  lappend cells $name
  set purpose_of($name) $purpose
  set master_of($name) $master
  set part_of($name) $part
  set in_clock_group($name) [expr {[llength $clock_outputs] == [llength $outputs]}]
  set power_of($name) [lrange [sta::instance_power $inst $scene] 0 2]

  set wire_cap 0.0
  set pin_cap 0.0
  set clock_names {}
  foreach pin $clock_outputs {
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set driver_of($net_name) $name
    dict set clock_nets $net_name $net
    set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
    set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
  }
  set caps_of($name) [list $wire_cap $pin_cap]
  set clocks_of($name) [lsort -unique $clock_names]

  set clock_inputs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set net [get_nets -of_objects $pin]
      lappend clock_inputs [get_full_name $net]
      dict set input_nets [get_full_name $net] $net
    }
  }
  set inputs_of($name) $clock_inputs
}
if {[llength $cells] == 0} {
  puts "clock_power: FAIL $level no clock network cells"
  exit 1
}

# power split, each output net's switching shared between wire and pins by capacitance
# pin load is every load pin on the net, the next stage's inputs as well as the sinks, and the groups' and SRAMs' clock pins
foreach part {"tree cells" "clock gates" "other cells" all} {
  set split($part) {0 0.0 0.0 0.0}
}
set group_total 0.0
set group_cells 0
set wire_switching 0.0
set pin_switching 0.0
set wire_total 0.0
set pin_total 0.0
foreach name $cells {
  lassign $power_of($name) internal switching leakage
  foreach part [list $part_of($name) all] {
    lassign $split($part) count sum_internal sum_switching sum_leakage
    set split($part) [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}]]
  }
  if {$in_clock_group($name)} {
    set group_total [expr {$group_total + $internal + $switching + $leakage}]
    incr group_cells
  }
  lassign $caps_of($name) wire_cap pin_cap
  set wire_total [expr {$wire_total + $wire_cap}]
  set pin_total [expr {$pin_total + $pin_cap}]
  if {$wire_cap + $pin_cap > 0} {
    set wire_switching [expr {$wire_switching + $switching * $wire_cap / ($wire_cap + $pin_cap)}]
    set pin_switching [expr {$pin_switching + $switching * $pin_cap / ($wire_cap + $pin_cap)}]
  }
}
foreach part {"tree cells" "clock gates" "other cells" all} {
  lassign $split($part) count internal switching leakage
  puts [format "clock_power: %s split %-11s %5d cells internal %9.2f switching %9.2f leakage %7.3f total %9.2f uW" \
    $level $part $count [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}] \
    [expr {($internal + $switching + $leakage) * 1e6}]]
}
lassign $split(all) count internal switching leakage
set split_total [expr {$internal + $switching + $leakage}]
if {$split_total <= 0} {
  puts "clock_power: FAIL $level clock network total $split_total W"
  exit 1
}
puts [format "clock_power: %s split total %.2f uW, report_power Clock group %.2f uW (%+.2f%%), of the split %d cells with every output on a clock net %.2f uW" \
  $level [expr {$split_total * 1e6}] [expr {$clock_group_total * 1e6}] \
  [expr {100.0 * ($split_total - $clock_group_total) / $clock_group_total}] $group_cells [expr {$group_total * 1e6}]]
puts [format "clock_power: %s clock nets %d driven by cells, switching %.2f uW: wire %.2f uW (%.1f fF), clock-pin load %.2f uW (%.1f fF)" \
  $level [dict size $clock_nets] [expr {($wire_switching + $pin_switching) * 1e6}] [expr {$wire_switching * 1e6}] \
  [expr {$wire_total * 1e15}] [expr {$pin_switching * 1e6}] [expr {$pin_total * 1e15}]]

# by the clocks on a cell's outputs
set by_clock {}
set by_clock_count {}
foreach name $cells {
  set key [join $clocks_of($name) +]
  dict incr by_clock_count $key
  dict set by_clock $key [expr {([dict exists $by_clock $key] ? [dict get $by_clock $key] : 0.0) + \
    [tcl::mathop::+ {*}$power_of($name)]}]
}
dict for {key total} $by_clock {
  puts [format "clock_power: %s by clock %-16s %5d cells total %9.2f uW" $level $key [dict get $by_clock_count $key] \
    [expr {$total * 1e6}]]
}

# clock nets from the ports into the tree, whose switching the driver outside pays and report_power leaves out
set port_nets {}
set wire_cap 0.0
set pin_cap 0.0
dict for {net_name net} $input_nets {
  if {![info exists driver_of($net_name)] && ![dict exists $clock_nets $net_name]} {
    lappend port_nets $net_name
    set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
    set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
  }
}
puts [format "clock_power: %s clock nets %d from ports or macros (%s), wire %.1f fF, pin %.1f fF, not in report_power" \
  $level [llength $port_nets] [join $port_nets " "] [expr {$wire_cap * 1e15}] [expr {$pin_cap * 1e15}]]

# layout's CLOCK nets against OpenSTA's clock nets
set marked 0
dict for {net_name net} $clock_nets {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr marked
  }
}
set layout_clock 0
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] eq "CLOCK"} {
    incr layout_clock
  }
}
puts "clock_power: $level layout marks $layout_clock nets CLOCK, $marked of the [dict size $clock_nets] cell-driven clock nets among them"

# workload on the clock pins
# OpenSTA takes the clock's own activity on a clock pin that the propagation does not reach from a data input,
# so the tool's density is compared with the workload's on every pin of every clock net
set clock_pins 0
set workload_pins 0
set differing 0
set origins {}
foreach net [concat [dict values $clock_nets] [lmap net_name $port_nets {dict get $input_nets $net_name}]] {
  foreach pin [get_pins -quiet -of_objects $net] {
    incr clock_pins
    set activity [get_property $pin activity]
    dict incr origins [lindex $activity 2]
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists workload($name)]} {
      incr workload_pins
      set expected [lindex $workload($name) 0]
      set density [lindex $activity 0]
      if {abs($density - $expected) > 0.01 * max(abs($expected), 1.0)} {
        incr differing
      }
    }
  }
}
puts "clock_power: $level clock pins $clock_pins, in the workload $workload_pins, tool density off the workload's by over 1% on $differing, tool origins [lsort -stride 2 $origins]"
if {$workload_pins == 0} {
  puts "clock_power: FAIL $level 0 of $clock_pins clock pins annotated"
  exit 1
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set entry [expr {[info exists workload($clock_name)] ? $workload($clock_name) : "none"}]
  puts [format "clock_power: %s clock %-8s period %6.2f ns, 2/period %.4g /s, workload at the port %s" \
    $level $clock_name $period [expr {2.0 / ($period * 1e-9)}] $entry]
}

# cells by kind and purpose
set kinds {}
set purpose_count {}
set purpose_power {}
foreach name $cells {
  dict incr kinds $master_of($name)
  dict incr purpose_count $purpose_of($name)
  set purpose $purpose_of($name)
  dict set purpose_power $purpose [expr {([dict exists $purpose_power $purpose] ? [dict get $purpose_power $purpose] : 0.0) + \
    [tcl::mathop::+ {*}$power_of($name)]}]
}
dict for {master count} [lsort -stride 2 $kinds] {
  puts [format "clock_power: %s kind %-22s %5d" $level $master $count]
}

# cells of each purpose on the way from the clock source, on the branch with the most cells
proc upstream {name} {
  global inputs_of driver_of purpose_of along
  if {[info exists along($name)]} {
    return $along($name)
  }
  set along($name) {}
  set best {}
  foreach net_name $inputs_of($name) {
    if {[info exists driver_of($net_name)]} {
      set counts [upstream $driver_of($net_name)]
      if {[tcl::mathop::+ 0 {*}[dict values $counts]] > [tcl::mathop::+ 0 {*}[dict values $best]]} {
        set best $counts
      }
    }
  }
  dict incr best $purpose_of($name)
  set along($name) $best
  return $best
}

# delay cells in a row, each driving the next
proc delay_run {name} {
  global inputs_of driver_of purpose_of delay_purpose run
  if {[info exists run($name)]} {
    return $run($name)
  }
  set run($name) 0
  if {$purpose_of($name) ne $delay_purpose} {
    return 0
  }
  set longest 0
  foreach net_name $inputs_of($name) {
    if {[info exists driver_of($net_name)]} {
      set longest [expr {max($longest, [delay_run $driver_of($net_name)])}]
    }
  }
  set run($name) [expr {$longest + 1}]
  return $run($name)
}

set series {}
foreach name $cells {
  dict for {purpose count} [upstream $name] {
    if {![dict exists $series $purpose] || $count > [dict get $series $purpose]} {
      dict set series $purpose $count
    }
  }
}
foreach row [concat $purposes {{other {}}}] {
  set purpose [lindex $row 0]
  set count [expr {[dict exists $purpose_count $purpose] ? [dict get $purpose_count $purpose] : 0}]
  set most [expr {[dict exists $series $purpose] ? [dict get $series $purpose] : 0}]
  set total [expr {[dict exists $purpose_power $purpose] ? [dict get $purpose_power $purpose] : 0.0}]
  puts [format "clock_power: %s purpose %-22s %5d cells %9.2f uW, at most %d in series on one clock path" \
    $level $purpose $count [expr {$total * 1e6}] $most]
}
foreach name $cells {
  if {$purpose_of($name) eq "other"} {
    puts "clock_power: $level other $name $master_of($name) clocks $clocks_of($name)"
  }
}

set longest 0
set chain_end none
set core_delays 0
set delays 0
foreach name $cells {
  if {$purpose_of($name) ne $delay_purpose} {
    continue
  }
  incr delays
  if {"clk" in $clocks_of($name)} {
    incr core_delays
  }
  if {[delay_run $name] > $longest} {
    set longest [delay_run $name]
    set chain_end $name
  }
}
puts "clock_power: $level delay cells $delays, $core_delays of them on the core tree (clock clk), longest chain $longest in a row ending at $chain_end"
puts "clock_power: done $level"
