# The GDS of either level is checked with the metal and gates inside its hardened blocks and memories, which
# check_antennas does not see, and a diode counts there only from the metal that joins it, so a diode goes beside
# each gate that a long wire from outside the cells' own view can reach, where the router joins the two on the
# lowest metals:
# - each input pin of a hardened block or a memory, whatever drives it (a net that a tie cell drives is held by the
#   tie cell's drain beside it and is left alone)
# - each gate that a hardened block's output drives
# - each gate that an input port of this level drives, since the wire outside this level is not seen here either
#   (inside a group that is every gate behind its pins)
# Each diode keeps the pin that it serves as a property. A stage that changes the netlist calls this before it
# legalizes: a diode whose pin is no longer on its net, or no longer such a pin, serves another such pin of its net
# that has none, or else is removed, and each such pin still without its diode gets a new one placed on it, which the
# stage's legalization moves into the nearest free site. The wire of every net that gains or loses a diode is
# removed, so that the stage routes it again.

# an input of a standard cell other than a diode
proc gate_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && ![string match sg13g2_antenna* [$master getName]]}]
}

proc boundary_diode_pins {block} {
  global block_libs
  set pins {}
  set tied [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tied [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        if {![dict exists $tied [$net getName]]} {
          lappend pins $iterm
        }
      } elseif {[$master getName] in $block_libs} {
        foreach load [$net getITerms] {
          if {[gate_pin $load]} {
            lappend pins $load
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach load [$net getITerms] {
      if {[gate_pin $load]} {
        lappend pins $load
      }
    }
  }
  return $pins
}

proc refresh_boundary_diodes {stage} {
  check_port_diodes $stage
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set wanted [dict create]
  foreach iterm [boundary_diode_pins $block] {
    dict set wanted "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $iterm
  }
  set served [dict create]
  set changed [dict create]
  set stale [dict create]
  set serial 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match block_antenna_* $name]} continue
    if {[regexp {^block_antenna_(\d+)$} $name -> number] && $number >= $serial} {
      set serial [expr {$number + 1}]
    }
    set property [odb::dbStringProperty_find $inst boundary_pin]
    set net [[$inst findITerm A] getNet]
    set key [expr {$property eq "NULL" ? "" : [$property getValue]}]
    if {$key ne "" && [dict exists $wanted $key] && ![dict exists $served $key] &&
        $net ne "NULL" && [[dict get $wanted $key] getNet] eq $net} {
      dict set served $key 1
      continue
    }
    dict lappend stale [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  # a pin without its diode takes a stale diode already on its net, where it stands (a hold buffer put between a
  # port and its gate leaves the gate's diode on the port's net, beside the port's first cell), else a new one
  set added 0
  set moved 0
  dict for {key iterm} $wanted {
    if {[dict exists $served $key]} continue
    set net [$iterm getNet]
    set on_net [expr {[dict exists $stale [$net getName]] ? [dict get $stale [$net getName]] : {}}]
    if {[llength $on_net] > 0} {
      set diode [lindex $on_net 0]
      dict set stale [$net getName] [lrange $on_net 1 end]
      set property [odb::dbStringProperty_find $diode boundary_pin]
      if {$property eq "NULL"} {
        odb::dbStringProperty_create $diode boundary_pin $key
      } else {
        $property setValue $key
      }
      incr moved
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master "block_antenna_$serial"]
    incr serial
    odb::dbStringProperty_create $diode boundary_pin $key
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set changed [$net getName] $net
    incr added
  }
  set removed 0
  foreach insts [dict values $stale] {
    foreach inst $insts {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        dict set changed [$net getName] $net
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  puts "$stage: boundary diodes: [dict size $wanted] pins, $added added, $moved taken over on their nets,\
    $removed removed, [dict size $changed] nets changed"
}

# A diode on the first row inside each input port of a hardened block, fixed there from the floorplan on, which
# joins the port's own Metal2 or Metal3 wire, so that it protects every gate behind the port against the wire outside
# the block at every layer. The diodes beside the gates alone were legalized up to 50 um away, where rows near the
# spine are full of hold cells, and the router joined them above the long wire at the top (three gates of run c27).
# Diodes keep a site free on each side, the placement padding that every later legalization checks.
proc place_port_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set taken {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set spot {}
    foreach row [lsort -command [list apply {{x y a b} {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set distance_a [expr {max(0, [$box_a xMin] - $x, $x - [$box_a xMax]) + abs([$box_a yMin] - $y)}]
        set distance_b [expr {max(0, [$box_b xMin] - $x, $x - [$box_b xMax]) + abs([$box_b yMin] - $y)}]
        expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b ? 1 : 0)}
      }} $pin_x $pin_y] [$block getRows]] {
      set row_box [$row getBBox]
      set site [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set pitch [expr {$width + 2 * $site}]
      set low [expr {[$row_box xMin] + $site}]
      set high [expr {[$row_box xMax] - $width - $site}]
      set x [expr {min(max($pin_x - $width / 2, $low), $high)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      set y [$row_box yMin]
      for {set step 0} {$step < 8} {incr step} {
        foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
          if {$candidate < $low || $candidate > $high} continue
          set free 1
          foreach used $taken {
            lassign $used used_x used_y
            if {$used_y == $y && $candidate < $used_x + $pitch && $used_x < $candidate + $pitch} {
              set free 0
              break
            }
          }
          if {$free} {
            set spot [list $candidate $y [$row getOrient]]
            break
          }
        }
        if {$spot ne {}} break
      }
      if {$spot ne {}} break
    }
    if {$spot eq {}} {
      error "no site for the diode of port [$bterm getName]"
    }
    lassign $spot x y orient
    set diode [odb::dbInst_create $block $master "port_antenna_$count"]
    odb::dbStringProperty_create $diode boundary_port [$bterm getName]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus LOCKED
    [$diode findITerm A] connect $net
    lappend taken [list $x $y]
    incr count
  }
  puts "floorplan: $count port diodes"
}

# a repair that buffers a port's net can take its diode along to the new net
proc check_port_diodes {stage} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match port_antenna_* [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst boundary_port]
    set bterm [$block findBTerm [$property getValue]]
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq [$bterm getNet]} continue
    foreach changed [list $net [$bterm getNet]] {
      if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    $iterm disconnect
    $iterm connect [$bterm getNet]
    incr moved
  }
  puts "$stage: port diodes: $moved put back on their ports' nets"
}
