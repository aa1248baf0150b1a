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

# one corner a session, since a view written with several corners loaded mixes their delays
set corner $::env(VIEW)
read_timing_views $corner

# the port driver would be counted into every arc of the model, so the view is timed without it
set sdc_copy $views/model_$corner.sdc
set source [open $sdc_file]
set copy [open $sdc_copy w]
puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] {}]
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

# the mean clock latency of the block's registers, to which the top balances its own tree
set handle [open $views/$design.$corner.latency w]
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  puts $handle [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $handle
