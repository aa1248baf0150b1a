proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# instance names in the database keep the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# a synchronizer's first stage may go metastable, so no chain ends on one
proc synchronizer_first_stage {inst} {
  return [regexp {_sync/first\$} [plain_name $inst]]
}

# names of the registers that a clock reaches, read from the constraints in force
proc registers_of_clock {clock} {
  set names [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

# a chain's last flop drives scan_out, so every chain ends on a flop of the end clock that is no synchronizer's
# first stage, whatever the placement
proc chain_end_legal {inst end_flops} {
  return [expr {[dict exists $end_flops [$inst getName]] && ![synchronizer_first_stage $inst]}]
}

# serpentine over horizontal strips, cut into equal chains
# the strip height balances the wire along the strips against the jumps between neighbours
# flops of the other clocks are stitched ahead of those of the end clock, so that each chain's end lies in one domain
proc stitch_scan_chains {count end_clock} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set total [llength $flops]
  if {$total < $count} {
    error "only $total scan flops for $count chains"
  }
  set end_flops [registers_of_clock $end_clock]
  set centres {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap centre $centres {lindex $centre 0}]]
  set ys [lsort -integer [lmap centre $centres {lindex $centre 1}]]
  set bottom [lindex $ys 0]
  set strip [expr {max(1.0, sqrt(2.0 * ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - $bottom) / $total))}]
  set keyed {}
  set others 0
  foreach inst $flops centre $centres {
    lassign $centre x y
    set domain [expr {[dict exists $end_flops [$inst getName]] ? 1 : 0}]
    if {!$domain} {
      incr others
    }
    set row [expr {int(($y - $bottom) / $strip)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $domain $row $along [$inst getName] $inst]
  }
  set entries {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
    lappend entries [lindex $entry 4]
  }
  puts "scan: [expr {$total - $others}] $end_clock flops, $others of other clocks stitched ahead of them"

  set scan_enable [port_net scan_en]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $entries $start [expr {$start + $length - 1}]]
    incr start $length
    set last [expr {$length - 1}]
    for {set index $last} {$index > 0 && ![chain_end_legal [lindex $members $index] $end_flops]} {incr index -1} {}
    if {$index != $last} {
      set members [concat [lrange $members 0 [expr {$index - 1}]] [lrange $members [expr {$index + 1}] end] \
        [list [lindex $members $index]]]
    }
    if {![chain_end_legal [lindex $members end] $end_flops]} {
      error "scan chain $chain would end on [plain_name [lindex $members end]], not on a $end_clock flop past every synchronizer's first stage"
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      attach $inst SCE $scan_enable
      attach $inst SCD $previous
      set previous [output_net $inst Q]
    }

    # the chain ends on its output gate, whose data pin the RTL ties low
    set gate [find_instance "u_scan_output_gate/g_bit\[$chain\].u_gate"]
    set tie_net [[$gate findITerm A] getNet]
    attach $gate A $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    lappend chains $members
    puts "scan chain $chain: $length flops, last [plain_name [lindex $members end]]"
  }
  return $chains
}
