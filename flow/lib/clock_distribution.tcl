# a clock's rising arrival at a pin, midway between early and late, in ns
proc clock_pin_arrival {name clock corner} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    error "$clock does not reach $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a buffer or delay cell between a net and one of its loads, placed at x y in um
proc insert_cell_before {iterm master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType [$net getSigType]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $branch
  [$cell findITerm X] connect $branch
  [$cell findITerm A] connect $net
  return $cell
}

proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc place_new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# a repeater standing in the keep-out moves to its nearer side, clear of its edge
proc clear_of_keepout {plan x y} {
  if {![dict exists $plan keepout]} {
    return $x
  }
  lassign [dict get $plan keepout] x_min y_min x_max y_max
  set clearance $::keepout_clearance
  if {$x > $x_min - $clearance && $x < $x_max + $clearance && $y > $y_min - $clearance && $y < $y_max + $clearance} {
    set x [expr {$x - $x_min < $x_max - $x ? $x_min - $clearance : $x_max + $clearance}]
  }
  return $x
}

# repeaters from x_from toward x_to along y, no more than a pitch apart; the segments {from to net} in order
proc trunk_line {plan net x_from x_to y name} {
  set stages [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk_pitch)))}]
  set step [expr {($x_to - $x_from) / $stages}]
  set segments {}
  set start $x_from
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [clear_of_keepout $plan [expr {$x_from + $stage * $step}] $y]
    set repeater [place_new_cell $::trunk_buffer ${name}_$stage $x $y]
    [$repeater findITerm A] connect $net
    lappend segments [list $start $x $net]
    set net [new_clock_net ${name}_${stage}_net]
    [$repeater findITerm X] connect $net
    set start $x
  }
  lappend segments [list $start $x_to $net]
  return $segments
}

proc segment_at {segments x} {
  set best {}
  set distance inf
  foreach segment $segments {
    lassign $segment from to net
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $net
    }
  }
  return $best
}

# a buffer at x y on the segment there, driving the given loads
proc tap {segments loads master name x y} {
  set cell [place_new_cell $master $name $x $y]
  [$cell findITerm A] connect [segment_at $segments $x]
  set net [new_clock_net ${name}_net]
  [$cell findITerm X] connect $net
  foreach load $loads {
    move_load $load $net
  }
  return $cell
}

proc sorted_loads {net} {
  return [lsort -command {apply {{a b} {string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" \
    "[[$b getInst] getName]/[[$b getMTerm] getName]"}}} [net_loads $net]]
}

# register clock pins below a clock cell, through buffers and gates
proc registers_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$cell findITerm X]
    if {$output eq "NULL"} {
      set output [$cell findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [net_loads [$output getNet]] {
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if {[$load_inst findITerm X] ne "NULL" || [$load_inst findITerm GCLK] ne "NULL"} {
        lappend pending $load_inst
      } elseif {![[$load_inst getMaster] isBlock]} {
        lappend found "[plain_name $load_inst]/[[$load getMTerm] getName]"
      }
    }
  }
  return $found
}

# clock gates below a clock cell, through buffers
proc gates_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [net_loads [[$cell findITerm X] getNet]] {
      set load_inst [$load getInst]
      if {[$load_inst findITerm GCLK] ne "NULL"} {
        lappend found $load_inst
      } elseif {[$load_inst findITerm X] ne "NULL"} {
        lappend pending $load_inst
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# delay cells at a branch's root, each the largest whose delay at the slow corner fits the gap to the target
proc delay_branch {root name target latency_command limit} {
  set cells 0
  while {$cells < $limit} {
    set gap [expr {$target - [{*}$latency_command]}]
    set master {}
    foreach {cell delay} $::balance_cells {
      if {$delay <= $gap + $::balance_tolerance} {
        set master $cell
        break
      }
    }
    if {$master eq {}} break
    set pin [expr {[$root findITerm A] ne "NULL" ? [$root findITerm A] : [$root findITerm CLK]}]
    lassign [iterm_center $pin] x y
    set root [insert_cell_before $pin $master clk_balance_${name}_$cells $x $y]
    incr cells
    estimate_parasitics -placement
  }
  return $cells
}

proc mean_arrival_of {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin clk $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc series_of {counts name} {
  return [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
}

# SRAM clock from the SRAM model: a register that drives an input directly must change no sooner than the input hold
# at 0.1 to 0.2 ns slews (1.01 ns slow, 0.38 ns fast) plus the hold uncertainty after the SRAM's clock, and the
# clock's lead on the registers' mean is at most what a write leaves after the register's clock-to-output, 1.5 ns of
# logic (0.75 ns fast) and the SRAM's largest input setup (0.97 ns slow); the read path only gains from the lead
set sram_input_hold {slow 1.06 fast 0.43}
set sram_clock_lead {slow 4.3 fast 5.8}

# delay goes in at most three cells at a branch's root, each the largest whose delay at the slow corner fits what is
# left, and at most two at a clock gate's clock pin
set balance_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_4 0.15}
set balance_tolerance 0.06
set balance_limit 3
set gate_trim_gap 0.15
set balance_window 0.1
set gate_trim_limit 2

# a shallow gated tree is brought to the deepest one of its cluster at the gate's clock pin; the cells put in
# series below each cluster root, by root name
proc trim_gated_trees {pattern} {
  set trimmed 0
  set index 0
  set in_series [dict create]
  foreach root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![string match $pattern [$root getName]]} continue
    set gates [gates_below $root]
    set means [dict create]
    foreach gate $gates {
      dict set means $gate [mean_arrival_of [registers_below $gate] slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach gate $gates {
      if {$latest - [dict get $means $gate] < $::gate_trim_gap} continue
      set cells [delay_branch $gate gate$index $latest [list mean_arrival_of [registers_below $gate] slow] \
        $::gate_trim_limit]
      incr trimmed $cells
      if {$cells > [series_of $in_series [$root getName]]} {
        dict set in_series [$root getName] $cells
      }
      incr index
    }
  }
  puts "core tree: $trimmed balance cells at clock gates"
  return $in_series
}

proc report_balance {target latencies} {
  if {$target > $::latency_limit} {
    puts [format "clock distribution: WARNING target %.3f ns over %.1f ns" $target $::latency_limit]
  }
  dict for {name value} $latencies {
    if {abs($value - $target) > $::balance_window} {
      puts [format "clock distribution: WARNING %s %.3f ns, %+.3f ns from the target" $name $value [expr {$value - $target}]]
    }
  }
}

proc check_sram_clocks {} {
  # each SRAM input must change no sooner than its hold after the SRAM's clock, and the clock's lead on the registers'
  # mean is bounded by a write's setup
  foreach corner {slow fast} {
    foreach sram [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
      set name [$sram getName]
      set launches {}
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
          -to [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_REN $name/A_MEN"]] {
        lappend launches [get_property [lindex [get_property $path points] 0] arrival]
      }
      set sram_arrival [clock_pin_arrival "$name/A_CLK" clk $corner]
      set change [expr {[tcl::mathfunc::min {*}$launches] - $sram_arrival}]
      set lead [expr {[mean_clock_arrival clk $corner] - $sram_arrival}]
      puts [format "%s/A_CLK at the %s corner: earliest of %d launching registers changes %.3f ns after it (hold %.2f),\
 clock %.3f ns before the mean (at most %.1f)" $name $corner [llength $launches] $change \
        [dict get $::sram_input_hold $corner] $lead [dict get $::sram_clock_lead $corner]]
      if {$change < [dict get $::sram_input_hold $corner] || $lead > [dict get $::sram_clock_lead $corner]} {
        puts "clock distribution: WARNING SRAM clock outside its range at the $corner corner"
      }
    }
  }
}

# each branch {name kind pins root} is brought to the latest, its latency given by the command with kind and pins
# appended, within the cells left in series below its root
proc balance_branches {branches latency in_series} {
  set latencies [dict create]
  foreach branch $branches {
    lassign $branch name kind pins
    dict set latencies $name [{*}$latency $kind $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  puts [format "core tree: target %.3f ns (slow), branches before balance: %s" $target \
    [join [lmap {name value} $latencies {format "%s %.3f" $name $value}] ", "]]
  set inserted 0
  foreach branch $branches {
    lassign $branch name kind pins root
    incr inserted [delay_branch $root $name $target [list {*}$latency $kind $pins] \
      [expr {$::balance_limit - [series_of $in_series $name]}]]
    dict set latencies $name [{*}$latency $kind $pins]
  }
  puts [format "core tree: %d balance cells, branches after: %s" $inserted \
    [join [lmap {name value} $latencies {format "%s %.3f" $name $value}] ", "]]

  report_balance $target $latencies
}
