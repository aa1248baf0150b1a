# the sign-off's workload activity by pin name, parsed rather than sourced, so that a truncated or foreign line fails
# instead of being skipped
proc read_workload {path check level} {
  set handle [open $path]
  set number 0
  set complete 0
  set workload [dict create]
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty] &&
        [string is double -strict $density] && [string is double -strict $duty]} {
      dict set workload [subst -nocommands -novariables $name] [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
      set complete 1
      break
    } else {
      puts "$check: FAIL $level unparsed line $number of $path: $line"
      exit 1
    }
  }
  close $handle
  if {!$complete || [dict size $workload] == 0} {
    puts "$check: FAIL $level $path ends after $number lines without its annotation loop"
    exit 1
  }
  return $workload
}

# a constraint that matches nothing fails the check, as in the flow
proc read_checked_sdc {path failure} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || [regexp -line {^(\[WARNING|Warning|Error)} $log]} {
    puts "$failure reading $path: $message"
    exit 1
  }
  set_propagated_clock [all_clocks]
}

# the sign-off's annotation: every pin and port that the workload names, '/' written as '.'; the count annotated
proc annotate_workload {workload} {
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $workload $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $workload $name]
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $workload $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $workload $name]
      incr annotated
    }
  }
  return $annotated
}
