# usage: LAYOUT=final.odb OUT=geometry.txt [LEVEL=track_group] openroad -exit clock_tree_picture.tcl
set layout $::env(LAYOUT)
set out $::env(OUT)
if {![file exists $layout]} {
  puts "clock_picture: FAIL missing database $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc centre_um {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# the level by its designed cells: the top's entry buffer and trunk, or the group's trunk root, which the top has too
set found [dict create clk_entry 0 clk_trunk_* 0 core_trunk_root 0]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern [dict keys $found] {
    if {[string match $pattern $name]} {
      dict set found $pattern 1
    }
  }
}
if {[dict get $found clk_entry] && [dict get $found clk_trunk_*]} {
  set level track_formatter
} elseif {[dict get $found core_trunk_root] && ![dict get $found clk_entry]} {
  set level track_group
} else {
  puts "clock_picture: FAIL no designed clock distribution in $layout\
 ([join [lmap {pattern seen} $found {list $pattern [expr {$seen ? "found" : "missing"}]}] {, }])"
  exit 1
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne $level} {
  puts "clock_picture: FAIL $layout holds the $level clock distribution, not the $::env(LEVEL) one"
  exit 1
}

# purpose by instance name, first match wins, and the tree builder's buffers, splits and clones as the tree
set purposes [dict create track_formatter {
  switch {u_core_clock_switch/*}
  entry {clk_entry}
  trunk {clk_trunk_* core_trunk_* clock_repeater_*}
  tap {clk_tap_*}
  cluster {clk_cluster_*}
  balance {clk_balance_* delaybuf_*}
  sram {sram_clock_*}
} track_group {
  switch {u_core_clock_switch/*}
  trunk {core_trunk_*}
  column {clk_cluster_column_*}
  gates {clk_cluster_gates_*}
  driver {clk_gate_driver_*}
  branch {clk_branch_*}
  leaf {clk_leaf_*}
  balance {clk_balance_* delaybuf_*}
}]
proc purpose_of {inst} {
  set name [plain_name $inst]
  foreach {purpose patterns} [dict get $::purposes $::level] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $purpose
      }
    }
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return gate
  }
  return tree
}

# the wire class follows the driver, and the core trunk is told apart from the trunk to the groups; in the group the
# trunk's nets are split by load into the trunk itself, the SRAM clock pins and the roots
proc wire_class {inst load} {
  set purpose [purpose_of $inst]
  if {$::level eq "track_group"} {
    if {$purpose eq "trunk" && [[$load getMaster] isBlock]} {
      return sram
    } elseif {$purpose eq "trunk"} {
      return [expr {[purpose_of $load] eq "trunk" ? "core" : "tap"}]
    }
    set classes {switch core column root gates gate driver root branch branch leaf leaf balance balance gate gate
      tree tree}
    return [dict get $classes $purpose]
  }
  if {$purpose eq "switch" || [string match core_trunk_* [plain_name $inst]]} {
    return core
  }
  set classes {entry trunk trunk trunk tap tap cluster cluster balance balance sram sram tree tree gate tree}
  return [dict get $classes $purpose]
}

set lines [list "database [file normalize $layout]" "level $level" "die [box_um [$block getDieArea]]"]
if {$level eq "track_group"} {
  lappend lines "core [box_um [$block getCoreArea]]"
}

# floorplan
set south {}
set north {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "track_group"} {
    lappend lines "group [plain_name $inst] [box_um $box]"
    if {[$inst getOrient] eq "MX"} {
      lappend south [um [$box yMax]]
    } else {
      lappend north [um [$box yMin]]
    }
  } else {
    lappend lines "sram [plain_name $inst] [box_um $box]"
  }
}
if {[llength $south] && [llength $north]} {
  lappend lines "band [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north]"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend lines "keepout [box_um [$blockage getBBox]]"
  }
}

# clock network from the clk port through buffers, delay cells, gates and the switch
set port [$block findBTerm clk]
set port_net [$port getNet]
set start [centre_um [[lindex [$port getBPins] 0] getBBox]]
lappend lines "port clk $start"
set pending [list $port_net]
set visited [dict create]
set cells [dict create]
set wires 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set driver {}
  if {$net eq $port_net} {
    set from $start
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} continue
    set from [centre_um [$driver getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$driver eq {}} {
      set class [expr {$level eq "track_group" ? "core" : "trunk"}]
    } else {
      set class [wire_class [$driver getInst] $inst]
    }
    set pin [[$iterm getMTerm] getName]
    set to [centre_um [$iterm getBBox]]
    set output NULL
    if {$pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {$pin in {A B}} {
      set output [$inst findITerm X]
    }
    if {[[$inst getMaster] isBlock]} {
      lappend lines "pin [plain_name $inst]/$pin $to"
    } elseif {$output ne "NULL"} {
      dict set cells [plain_name $inst] [list [purpose_of $inst] [centre_um [$inst getBBox]]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } elseif {$class eq "tree"} {
      # the tree builder's lines to the registers would bury the trunk
      continue
    }
    lappend lines "wire $class $from $to"
    incr wires
  }
}

set counts [dict create]
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] purpose centre
  lappend lines "cell $purpose $name $centre"
  dict incr counts $purpose
}
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
set tally [join [lmap {purpose count} $counts {list $purpose $count}] {, }]
puts "clock_picture: $level [dict size $cells] clock cells ($tally),\
 $wires wires from [dict size $visited] nets of $layout"
