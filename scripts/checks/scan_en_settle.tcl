# usage: CORNER=slow|fast MODE=shift SDC=shift.sdc TOP_NETLIST=... GROUP_NETLIST=... TOP_SPEF=... GROUP_SPEF=...
#   [SCAN_EN_WINDOW_START=ns SCAN_EN_WINDOW_END=ns SCAN_EN_STOP=ns SCAN_EN_STROBE=ns] sta -exit scan_en_settle.tcl
set check scan_en
source [file join [file dirname [info script]] flat_design.tcl]

# protocol times in ns: T0 is the last rising edge of test_clk, clk or ring_clk before scan_en changes, T1 the next
set times {}
foreach {name value} {SCAN_EN_WINDOW_START 15.0 SCAN_EN_WINDOW_END 15.0 SCAN_EN_STOP 50.0 SCAN_EN_STROBE 5.0} {
  if {[info exists ::env($name)]} {
    set value $::env($name)
  }
  if {![string is double -strict $value] || $value < 0} {
    puts "scan_en: FAIL $name is '$value', not a time in ns"
    exit 1
  }
  lappend times $value
}
lassign $times window_start window_end stop strobe
set change_end [expr {$stop - $window_end}]
if {$change_end <= $window_start} {
  puts "scan_en: FAIL no window from T0 + $window_start ns to T1 - $window_end ns at a stop of $stop ns"
  exit 1
}

set port [get_ports -quiet scan_en]
set test_clk [get_clocks -quiet test_clk]
if {$port eq "" || $test_clk eq ""} {
  puts "scan_en: FAIL no port scan_en or no clock test_clk in $::env(SDC)"
  exit 1
}
set period [get_property $test_clk period]

# loads that must all see scan_en
set expected [dict create "scan enable" 0 "clock gate" 0 "shift switch" 0 "functional switch" 0 sram 0]
set gates {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match sg13g2_sdf* $cell]} {
    dict incr expected "scan enable"
  } elseif {[string match sg13g2_slgcp* $cell]} {
    lappend gates $inst
    if {[string match *u_shift_gate* $name]} {
      dict incr expected "shift switch"
    } elseif {[string match *u_func_gate* $name]} {
      dict incr expected "functional switch"
    } else {
      dict incr expected "clock gate"
    }
  } elseif {[string match RM_* $cell]} {
    dict incr expected sram
  }
}
dict set expected "scan out" [llength [get_ports -quiet scan_out*]]
dict set expected divider [llength [all_registers -clock test_clk -edge_triggered]]

# scan_en and the parked capture clocks free
foreach name {scan_en clk ring_clk} {
  set case_port [get_ports -quiet $name]
  if {$case_port ne ""} {
    catch {unset_case_analysis $case_port}
  }
}

# A clock gate whose enable the shift constraints hold low passes its clock through SCE alone. Its enable is set
# high here, since the timer would otherwise stop that clock once scan_en is no longer constant.
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SCE"]
  if {[sta::pin_sim_logic_value $enable] eq "0" && [sta::pin_sim_logic_value $test_enable] eq "X"} {
    set_case_analysis 1 $enable
  }
}

# capture clocks as in the capture constraints, so that the functional side of every switch is timed
set capture_clocks {}
foreach {name capture_period} {clk 7.5 ring_clk 40.0} {
  if {[get_ports -quiet $name] ne ""} {
    create_clock -name $name -period $capture_period [get_ports $name]
    lappend capture_clocks $name
  }
}
if {$capture_clocks eq ""} {
  puts "scan_en: FAIL no port clk or ring_clk"
  exit 1
}
set_clock_uncertainty -setup 0.2 [get_clocks $capture_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $capture_clocks]
set_propagated_clock [get_clocks $capture_clocks]

# The change is launched by a virtual clock with a long period, a multiple of every other, so that the arrival of
# each path modulo that period is its delay from the port, the input's driving cell included.
set launch_period 1200.0
create_clock -name scan_en_change -period $launch_period
set_input_delay 0.0 -clock scan_en_change $port

# rising edges of the shift phases and the last to rise before scan_en falls
sta::update_generated_clks
set phase_rise {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[string match shift_clk* $name]} {
    dict set phase_rise $name [expr {[lindex [$clock waveform] 0] * 1e9}]
  }
}
if {$phase_rise eq ""} {
  puts "scan_en: FAIL no shift phase clocks in $::env(SDC)"
  exit 1
}
set last_rise [tcl::mathfunc::max {*}[dict values $phase_rise]]

# Offset of the clock edge that judges a change at one end of the window: from T0 at the start (hold side), from T1
# at the end (setup side), or none when that clock has no rising edge there. Entering shift, the capture clocks give
# their last pulse at T0 and then stay parked, and the phases rest low until phase 0 rises at T1. Leaving shift,
# phase 3 rises at T0 and no phase rises after T1, and capture pulses start four test_clk periods after T1.
proc edge_offset {change side clock class} {
  global phase_rise last_rise capture_clocks period
  if {$clock eq "test_clk"} {
    return 0.0
  }
  if {[dict exists $phase_rise $clock]} {
    if {$class eq "scan data"} {
      return ""
    }
    switch $change/$side {
      enter/end { return [dict get $phase_rise $clock] }
      leave/start { return [expr {[dict get $phase_rise $clock] - $last_rise}] }
    }
    return ""
  }
  if {$clock in $capture_clocks} {
    switch $change/$side {
      enter/start { return 0.0 }
      leave/end { return [expr {4 * $period}] }
    }
    return ""
  }
  return unknown
}

proc load_class {pin clock} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return [expr {[string match scan_out* $name] ? "scan out" : "other port"}]
  }
  if {$clock eq "test_clk"} {
    return divider
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob -- $cell/[get_property $pin lib_pin_name] {
    sg13g2_sdf*/SCE { return "scan enable" }
    sg13g2_sdf* { return "scan data" }
    sg13g2_slgcp*/GATE {
      if {[string match *u_shift_gate/* $name]} {
        return "shift switch"
      }
      if {[string match *u_func_gate/* $name]} {
        return "functional switch"
      }
    }
    sg13g2_slgcp*/SCE { return "clock gate" }
    RM_*/A_MEN { return sram }
  }
  return other
}

# the check's time at the load relative to its clock edge at the source: clock latency, uncertainty and library
# setup or hold time, taken from the required time, which also counts whole periods of the timer's edge choice
proc check_time {end side} {
  set latency [expr {[$end target_clk_delay] * 1e9}]
  set library [expr {[$end margin] * 1e9}]
  set nominal [expr {$side eq "end" ? $latency - $library : $latency + $library}]
  set rest [expr {([$end data_required_time] - [[$end target_clk_edge] time]) * 1e9 - $nominal}]
  set clock_period [get_property [$end target_clk] period]
  return [expr {$nominal + $rest - $clock_period * round($rest / $clock_period)}]
}

set worst {}
set counts {}
set reached {}
set unknown {}
proc record {key margin pin} {
  global worst counts
  if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $margin $pin]
  }
  dict incr counts $key
}

foreach {change edge side path_delay} {enter rise start min enter rise end max leave fall start min leave fall end max} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $path_delay -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set delay [expr {$arrival - $launch_period * round($arrival / $launch_period)}]
    set clock [expr {[$end is_unconstrained] ? "" : [get_name [$end target_clk]]}]
    set class [load_class $pin $clock]

    if {$class eq "scan out"} {
      dict set reached $change/$class $name 1
      if {$change eq "enter" && $side eq "end"} {
        record [list $change $side $class "for the strobe at T1 - $strobe ns"] \
          [expr {$stop - $strobe - $change_end - $delay}] $name
      }
      continue
    }
    if {$class eq "other port" || $clock eq "" || [[$end target_clk_edge] transition] ne "^"} {
      dict set unknown $name 1
      continue
    }
    set offset [edge_offset $change $side $clock $class]
    if {$offset eq "unknown"} {
      dict set unknown $name 1
      continue
    }
    if {$offset eq ""} {
      continue
    }
    if {$class eq "divider"} {
      dict set reached $change/$class [get_full_name [get_cells -of_objects $pin]] 1
    } else {
      dict set reached $change/$class $name 1
    }
    set limit [check_time $end $side]
    if {$side eq "start"} {
      set margin [expr {$window_start + $delay - $offset - $limit}]
    } else {
      set margin [expr {$stop + $offset + $limit - $change_end - $delay}]
    }
    record [list $change $side $class "on $clock"] $margin $name
  }
}

# results, and the window that the worst margins allow
set errors 0
set earliest -1e9
set latest 1e9
foreach change {enter leave} {
  foreach side {start end} {
    foreach key [lsort -index 2 [lsort -index 3 [dict keys $worst [list $change $side * *]]]] {
      lassign [dict get $worst $key] margin pin
      lassign $key - - class clock
      if {$margin < 0} {
        incr errors
      }
      if {$side eq "start"} {
        set earliest [expr {max($earliest, $window_start - $margin)}]
      } else {
        set latest [expr {min($latest, $change_end + $margin)}]
      }
      set pins [dict get $counts $key]
      puts [format "scan_en: %s corner %s %s at window %s, %s %s, %d %s, worst margin %.3f ns at %s" \
        [expr {$margin >= 0 ? "PASS" : "FAIL"}] $corner $change $side $class $clock $pins \
        [expr {$pins == 1 ? "pin" : "pins"}] $margin $pin]
    }
  }
}

if {[dict size $unknown]} {
  puts "scan_en: FAIL corner $corner, [dict size $unknown] loads with no rising clock check of the protocol, such as\
    [lrange [dict keys $unknown] 0 4]"
  incr errors
}
dict for {class count} $expected {
  foreach change {enter leave} {
    if {$class eq "scan out" && $change eq "leave"} {
      continue
    }
    set found [expr {[dict exists $reached $change/$class] ? [dict size [dict get $reached $change/$class]] : 0}]
    if {$count == 0 || $found != $count} {
      puts "scan_en: FAIL corner $corner, $change judges $found of $count loads of class $class"
      incr errors
    }
  }
}

set window [format "scan_en may change from T0 + %.3f ns to T1 - %.3f ns (window %.3f ns at a stop of %.1f ns)" \
  $earliest [expr {$stop - $latest}] [expr {$latest - $earliest}] $stop]
if {$errors} {
  set protocol "a change from T0 + $window_start ns to T1 - $window_end ns and a strobe from T1 - $strobe ns"
  puts "scan_en: FAIL corner $corner, $errors [expr {$errors == 1 ? "result" : "results"}] failed for $protocol, $window"
  exit 1
}
set names {"scan enable" "scan enables" "clock gate" "clock gates" "shift switch" "shift switch latches"
  "functional switch" "functional switch latches" sram "SRAM enables" "scan out" "scan_out ports" divider "divider flops"}
set loads [join [lmap {class count} $expected {format "%d %s" $count [dict get $names $class]}] ", "]
puts "scan_en: PASS corner $corner, $loads, $window"
