# reset distribution from each reset bypass multiplexer, built as a tree before repair, which otherwise
# buffers the core reset as a chain (nine buf_2 in series, 4.8 ns to the last slice sender in run c8)

proc reset_tree_sinks {net buffers_name} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[reset_tree_sinks [$output getNet] buffers]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# bypass multiplexers whose output reaches more asynchronous reset pins than one cell may drive
proc reset_bypass_drivers {fanout} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    set resets 0
    foreach iterm [reset_tree_sinks $net buffers] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > $fanout} {
      lappend drivers [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $drivers] {lindex $entry 1}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# points {x y item} cut along their wider spread into clusters of at most fanout
proc reset_tree_clusters {points fanout} {
  set count [llength $points]
  if {$count <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $points]]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {($count * ($clusters / 2) + $clusters - 1) / $clusters}]
  return [concat [reset_tree_clusters [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
    [reset_tree_clusters [lrange $sorted $split end] $fanout]]
}

proc build_reset_tree {driver index fanout leaf_master branch_master root_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root_net [[$driver findITerm X] getNet]

  set buffers {}
  set sinks [reset_tree_sinks $root_net buffers]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set points [lmap iterm $sinks {concat [pin_point $iterm] [list $iterm]}]
  set level 0
  set created 0
  while {[llength $points] > $fanout || $level == 0} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf_master : $branch_master}]]
    set next {}
    set number 0
    foreach cluster [reset_tree_clusters $points $fanout] {
      set name reset_tree_${index}_${level}_$number
      incr number
      set xs [lmap point $cluster {lindex $point 0}]
      set ys [lmap point $cluster {lindex $point 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_n]
      [$buffer findITerm X] connect $net
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr created
    }
    set points $next
  }

  # one strong cell beside the multiplexer carries the branches across the band
  lassign [pin_point [$driver findITerm X]] x y
  set root [odb::dbInst_create $block [$db findMaster $root_master] reset_tree_${index}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block reset_tree_${index}_root_n]
  [$root findITerm X] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  [$root findITerm A] connect $root_net
  puts "reset tree $index: [$driver getName] to [llength $sinks] pins through [expr {$created + 1}] buffers in\
    [expr {$level + 1}] levels, [llength $buffers] earlier buffers removed"
}

proc build_reset_trees {fanout leaf_master branch_master root_master driver_master} {
  set index 0
  foreach driver [reset_bypass_drivers $fanout] {
    $driver swapMaster [[ord::get_db] findMaster $driver_master]
    build_reset_tree $driver $index $fanout $leaf_master $branch_master $root_master
    incr index
  }
  if {$index == 0} {
    error "reset trees: no reset bypass multiplexer found"
  }
}
