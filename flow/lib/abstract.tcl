source flow/lib/openroad.tcl

set views $build/abstract
set stage $::env(VIEW_STAGE)
file mkdir $views
read_db $build/$stage.odb
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # the bloated obstruction covers the whole outline, so a keep-out that the level leaves free on a layer is cut back
  # out of it there, for the chip to place and wire what the keep-out holds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set holes [dict create]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$area xMin] && [$box yMin] == [$area yMin] && [$box xMax] == [$area xMax] &&
          [$box yMax] == [$area yMax]} {
        dict lappend holes [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $dbu}}]
      }
    }
  }
  if {[dict size $holes]} {
    set handle [open $views/$design.lef]
    set lines [split [read $handle] \n]
    close $handle
    set layer {}
    set opened [dict create]
    set output {}
    foreach line $lines {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend output $line
        continue
      }
      set replaced 0
      if {[dict exists $holes $layer] &&
          [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
        foreach hole [dict get $holes $layer] {
          lassign $hole hx0 hy0 hx1 hy1
          if {$x0 <= $hx0 && $y0 <= $hy0 && $x1 >= $hx1 && $y1 >= $hy1} {
            foreach rect [list [list $x0 $y0 $hx0 $y1] [list $hx1 $y0 $x1 $y1] [list $hx0 $y0 $hx1 $hy0] [list $hx0 $hy1 $hx1 $y1]] {
              lassign $rect a b c d
              if {$c > $a && $d > $b} {
                lappend output [format "%sRECT  %g %g %g %g ;" $indent $a $b $c $d]
              }
            }
            dict set opened $layer 1
            set replaced 1
            break
          }
        }
      }
      if {!$replaced} {
        lappend output $line
      }
    }
    foreach layer [dict keys $holes] {
      if {![dict exists $opened $layer]} {
        error "no obstruction of $layer in $views/$design.lef covers the keep-out"
      }
    }
    set handle [open $views/$design.lef w]
    puts -nonewline $handle [join $output \n]
    close $handle
    puts "keep-out opened on [lsort [dict keys $opened]]"
  }
  exit
}

# write_timing_model sets the constraints' derates aside while it times the block, so each setup and hold arc of the
# view leaves out the on-chip variation of the block's own data and clock paths, which flat timing applies and the
# top, which derates only the view's delay arcs, cannot: on run t22 the setup arc of chan_ready was 0.466 ns in the
# view and 0.586 ns flat. The derates are put back per input and clock: the worst slack from the input is read with
# and without them, and the difference is added to that input's setup or hold arcs on that clock.
proc add_check_arc_derates {lib_file} {
  # the model times every input from the default arrival clock, which an input without a delay takes only so
  set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_input_delay -clock $clock -clock_fall [get_ports $inputs]
  }
  set ::sta_input_port_default_clock 1
  set slacks [dict create]
  foreach state {derated plain} {
    if {$state eq "plain"} {
      unset_timing_derate
    }
    foreach name $inputs {
      # asynchronous checks of every clock share one path group, so each clock is asked for apart
      foreach clock [all_clocks] {
        set clock_name [get_property $clock name]
        foreach path_delay {max min} {
          foreach path [find_timing_paths -from [get_ports $name] -to $clock -path_delay $path_delay \
                          -group_path_count 1 -endpoint_path_count 1] {
            set key [list $name $clock_name $path_delay $state]
            set slack [get_property $path slack]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
              dict set slacks $key $slack
            }
          }
        }
      }
    }
  }
  set_signoff_derates
  set ::sta_input_port_default_clock 0

  # the difference in worst slack by input, clock and check
  set deltas [dict create]
  dict for {key slack} $slacks {
    lassign $key name clock path_delay state
    if {$state ne "derated"} {
      continue
    }
    set plain [list $name $clock $path_delay plain]
    if {![dict exists $slacks $plain]} {
      error "no underated path from $name to $clock ($path_delay)"
    }
    set delta [expr {max(0.0, [dict get $slacks $plain] - $slack)}]
    dict set deltas [list $name $clock [expr {$path_delay eq "max" ? "setup" : "hold"}]] $delta
  }

  # the view's timing groups: a pin, then its timing groups with related_pin, timing_type and scalar values
  set handle [open $lib_file]
  set lines [split [read $handle] \n]
  close $handle
  set pin {}
  set related {}
  set check {}
  set output {}
  set changed 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related {}
      set check {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_(rising|falling)"?\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related {}
      set check {}
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set key [list $pin $related $check]
      if {![dict exists $deltas $key]} {
        error "$lib_file: $check arc of $pin on $related has no slack read with and without the derates"
      }
      set delta [dict get $deltas $key]
      set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
      set largest [expr {max($largest, $delta)}]
      incr changed
    } elseif {$check ne "" && [regexp {^\s*values\(} $line]} {
      error "$lib_file: $check arc of $pin on $related is not a single value: $line"
    }
    lappend output $line
  }
  if {$changed == 0} {
    error "$lib_file: no setup or hold arc found to derate"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts [format "derates added to %d check values of %s, %.3f ns at most" $changed [file tail $lib_file] $largest]
}

# one corner a session, since a view written with several corners loaded mixes their delays
set corner $::env(VIEW)
read_timing_views $corner

# the port driver would be counted into every arc of the model, so the view is timed without it; the model sets
# the port delays aside while it times, so the copy leaves them out too, and the derate query below then times each
# input as the model does
set sdc_copy $views/model_$corner.sdc
set source [open $sdc_file]
set copy [open $sdc_copy w]
puts $copy [regsub -all -line {^\s*set_(driving_cell|input_delay|output_delay)\s.*$} [read $source] {}]
close $source
close $copy
set sdc_file $sdc_copy
source flow/$design/clock.tcl
if {$stage eq "final"} {
  read_spef $build/final.$corner.spef
  set ::clock_tree_built 1
}
read_constraints

# the mode inputs are left free and the shift clock is defined beside the functional ones,
# so that the top's shift mode finds arcs on shift_clk too
release_test_inputs
define_shift_clocks

if {$stage ne "final"} {
  # a placed block has no clock tree yet, so the view is taken from a trial tree that lives only in this session
  set_parasitic_estimates
  set_dont_use $dont_use_cells
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
add_check_arc_derates $views/$design.$corner.lib

# the mean clock latency of the block's registers, to which the top balances its own tree
set handle [open $views/$design.$corner.latency w]
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  puts $handle [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $handle
