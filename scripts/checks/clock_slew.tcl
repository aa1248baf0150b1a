# usage: CORNER=slow|fast MODE=func SDC=... TOP_NETLIST=... GROUP_NETLIST=... TOP_SPEF=... GROUP_SPEF=... [LIMIT=ns]
#   sta -exit clock_slew.tcl
set check clock_slew
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.75}]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "clock_slew: FAIL limit '$limit' is not a positive number of ns"
  exit 1
}
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "clock_slew: FAIL loading the flat design: $message"
  exit 1
}

if {[catch {
  sta::worst_slack_cmd max
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    puts "clock_slew: FAIL mode $mode corner $corner, no clock in $::env(SDC)"
    exit 1
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set pin_count($name) 0
    set clock_worst($name) -1.0
    set clock_worst_pin($name) ""
  }

  # leaf pins and top ports that carry a clock; a pin held constant by case analysis carries none
  set candidates [lmap port [get_ports *] {sta::get_port_pin $port}]
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical]} {
      lappend candidates $pin
    }
  }
  set clock_pins {}
  foreach pin $candidates {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    dict set clock_pins [get_full_name $pin] [list $pin [lmap clock $pin_clocks {get_name $clock}]]
  }

  # A generated clock's source path (test_clk through the divider flop and the phase buffer's input) carries no
  # clock of its own in the timer, so it is traced back from the generated clock's root to the master's tree.
  foreach clock $clocks {
    if {![get_property $clock is_generated]} {
      continue
    }
    set name [get_name $clock]
    set queue [get_property $clock sources]
    while {[llength $queue]} {
      set queue [lassign $queue pin]
      foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] ni {wire combinational "Reg Clk to Q" "Latch En to Q"}} {
            continue
          }
          set from [$edge from_pin]
          set from_name [get_full_name $from]
          if {[dict exists $clock_pins $from_name] || [sta::pin_sim_logic_value $from] in {0 1}} {
            continue
          }
          if {[llength [get_property $from clocks]] == 0} {
            dict set clock_pins $from_name [list $from [list $name]]
            lappend queue $from
          }
        }
        $edges finish
      }
    }
  }

  # worst rise or fall slew of the late analysis at this corner
  set over {}
  set worst -1.0
  set worst_pin ""
  dict for {pin_name entry} $clock_pins {
    lassign $entry pin names
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise < 0 || $fall < 0} {
      puts "clock_slew: FAIL mode $mode corner $corner, no slew at $pin_name (rise $rise, fall $fall)"
      exit 1
    }
    set slew [expr {max($rise, $fall)}]
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit} {
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      lappend over [list $slew $edge $pin_name $cell $names]
    }
    foreach name $names {
      if {![info exists pin_count($name)]} {
        puts "clock_slew: FAIL mode $mode corner $corner, clock $name at $pin_name is not among all_clocks"
        exit 1
      }
      incr pin_count($name)
      if {$slew > $clock_worst($name)} {
        set clock_worst($name) $slew
        set clock_worst_pin($name) $pin_name
      }
    }
  }

  set errors 0
  foreach clock $clocks {
    set name [get_name $clock]
    if {$pin_count($name) == 0} {
      puts [format "clock_slew: %-12s %6d pins" $name 0]
      incr errors
      continue
    }
    puts [format "clock_slew: %-12s %6d pins, worst %.3f ns at %s" $name $pin_count($name) $clock_worst($name) \
      $clock_worst_pin($name)]
  }

  set over [lsort -real -decreasing -index 0 $over]
  foreach entry [lrange $over 0 49] {
    lassign $entry slew edge pin_name cell names
    puts [format "  %.3f ns %s at %s (%s, %s)" $slew $edge $pin_name $cell [join $names ,]]
  }
  if {[llength $over] > 50} {
    puts "  [expr {[llength $over] - 50}] more pins over the limit"
  }

  set pins [dict size $clock_pins]
  set summary [format "mode %s corner %s, %d clock pins read, worst %.3f ns at %s, %d over %.3f ns" \
    $mode $corner $pins $worst $worst_pin [llength $over] $limit]
  if {$pins == 0 || $errors || [llength $over]} {
    if {$errors} {
      append summary ", $errors clocks without pins"
    }
    puts "clock_slew: FAIL $summary"
    exit 1
  }
  puts "clock_slew: PASS $summary"
} message]} {
  puts "clock_slew: FAIL mode $mode corner $corner: $message"
  exit 1
}
