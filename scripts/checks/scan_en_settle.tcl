# usage: CORNER=slow|fast MODE=shift SDC=shift.sdc TOP_NETLIST=... GROUP_NETLIST=... TOP_SPEF=... GROUP_SPEF=...
#   [SCAN_EN_DELAY_MIN=ns SCAN_EN_DELAY_MAX=ns SCAN_EN_LAST_PHASE=shift_clkN] sta -exit scan_en_settle.tcl
set check scan_en
source [file join [file dirname [info script]] flat_design.tcl]

# the tester's change of scan_en, in ns after a rising test_clk edge at the port
set delay_min [expr {[info exists ::env(SCAN_EN_DELAY_MIN)] ? $::env(SCAN_EN_DELAY_MIN) : 0.0}]
set delay_max [expr {[info exists ::env(SCAN_EN_DELAY_MAX)] ? $::env(SCAN_EN_DELAY_MAX) : 0.0}]
# the phase that rises last before scan_en falls; without it, any phase may
set last_phase [expr {[info exists ::env(SCAN_EN_LAST_PHASE)] ? $::env(SCAN_EN_LAST_PHASE) : ""}]

set port [get_ports -quiet scan_en]
set test_clk [get_clocks -quiet test_clk]
if {$port eq "" || $test_clk eq ""} {
  puts "scan_en: FAIL no port scan_en or no clock test_clk in $::env(SDC)"
  exit 1
}
set period [get_property $test_clk period]

# Case analysis on scan_en and on the parked functional clocks is removed, so that every load of scan_en is timed,
# the functional side of each clock switch included. The functional clocks still carry no clock and add no check.
foreach name {scan_en clk ring_clk} {
  set case_port [get_ports -quiet $name]
  if {$case_port ne ""} {
    catch {unset_case_analysis $case_port}
  }
}
set_input_delay 0.0 -clock test_clk $port

# one path end for each load of scan_en: arrival from the port, library check time, clock and its arrival, in ns
proc path_ends {edge side args} {
  set found {}
  set ends [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay $side -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  foreach end $ends {
    set pin [$end pin]
    if {[$end is_output_delay] || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set clock ""
    set edge_time 0.0
    set clock_arrival 0.0
    set margin 0.0
    if {![$end is_unconstrained]} {
      set clock [get_name [$end target_clk]]
      set edge_time [expr {[[$end target_clk_edge] time] * 1e9}]
      set clock_arrival [expr {[[$end target_clk_path] arrival] * 1e9}]
      set margin [expr {[$end margin] * 1e9}]
    }
    lappend found [dict create pin [get_full_name $pin] cell [get_property [get_cells -of_objects $pin] ref_name] \
      lib_pin [get_property $pin lib_pin_name] arrival [expr {[[$end path] arrival] * 1e9}] clock $clock \
      edge_time $edge_time clock_arrival $clock_arrival margin $margin]
  }
  return $found
}

proc load_class {cell lib_pin clock} {
  if {$clock eq "test_clk"} {
    return divider
  }
  switch -glob -- $cell/$lib_pin {
    sg13g2_sdf*/SCE { return "scan enable" }
    sg13g2_sdf* { return "scan data" }
    sg13g2_slgcp*/SCE { return "clock gate" }
    sg13g2_slgcp*/GATE { return "clock switch" }
    RM_* { return sram }
  }
  return other
}

# worst margin of each change, class and clock
proc record {change class clock margin pin} {
  set key [list $change $class $clock]
  if {![dict exists $::worst $key] || $margin < [lindex [dict get $::worst $key] 0]} {
    dict set ::worst $key [list $margin $pin]
  }
  dict incr ::counts $key
}

# scan flops and kit clock gates
set scan_flops 0
set gates {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_sdf* $cell]} {
    incr scan_flops
  }
  if {[string match sg13g2_slgcp* $cell]} {
    lappend gates $inst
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

# the cells that no clock reaches in shift, the functional side of each clock switch
set unclocked {}
foreach gate $gates {
  if {[llength [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]] == 0} {
    foreach name {GATE SCE} {
      lappend unclocked [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    }
  }
}

set worst {}
set counts {}
set rise_late [path_ends rise max]
set rise_early [path_ends rise min]
set fall_late [path_ends fall max]
set fall_early [path_ends fall min]
# a search over every end leaves the unconstrained ones out, so each is asked for by name
foreach pin $unclocked {
  lappend fall_late {*}[path_ends fall max -to $pin]
}

# Entering shift, the divider takes scan_en at the first test_clk edge after the change, and phase g rises 10 ns x g
# later (the generated clock's edge time), plus its latency to the load. Leaving shift, the phase launched by the
# test_clk edge just before the change is still on its way, so scan_en must not reach a load before that edge.
set last_edge 0.0
if {$last_phase ne ""} {
  set last_clock [get_clocks -quiet $last_phase]
  if {$last_clock eq "" || $last_phase eq "test_clk"} {
    puts "scan_en: FAIL no shift phase $last_phase"
    exit 1
  }
  set last_edge [expr {[lindex [$last_clock waveform] 0] * 1e9}]
}
set setup_times {}
foreach end $rise_late {
  dict with end {
    set class [load_class $cell $lib_pin $clock]
    if {$clock ne ""} {
      dict set setup_times $cell/$lib_pin $margin
    }
    if {$class ne "scan data" && $clock ne ""} {
      record enter $class $clock [expr {$period + $clock_arrival - $margin - $delay_max - $arrival}] $pin
    }
  }
}
foreach end $rise_early {
  dict with end {
    if {[load_class $cell $lib_pin $clock] eq "divider"} {
      record enter "divider hold" $clock [expr {$delay_min + $arrival - $clock_arrival - $margin}] $pin
    }
  }
}
foreach end $fall_early {
  dict with end {
    set class [load_class $cell $lib_pin $clock]
    if {$class eq "divider"} {
      record leave "divider hold" $clock [expr {$delay_min + $arrival - $clock_arrival - $margin}] $pin
    } elseif {$class ne "scan data" && $clock ne ""} {
      set earlier 0.0
      if {$last_phase ne ""} {
        set phase_period [get_property [get_clocks $clock] period]
        set earlier [expr {fmod($last_edge - $edge_time + $phase_period, $phase_period)}]
      }
      set latency [expr {$clock_arrival - $edge_time}]
      record leave $class $clock [expr {$delay_min + $earlier + $arrival - $latency - $margin}] $pin
    }
  }
}

# the first capture pulse comes no sooner than four test_clk periods after the change, and its latency is not
# counted, since the functional clocks are parked in shift
set wait_periods 4
set unknown {}
foreach end $fall_late {
  dict with end {
    set class [load_class $cell $lib_pin $clock]
    if {$clock ne ""} {
      dict set setup_times $cell/$lib_pin $margin
    }
    if {$class eq "divider"} {
      record leave divider $clock [expr {$period + $clock_arrival - $margin - $delay_max - $arrival}] $pin
    } elseif {$clock ne ""} {
      record capture $class any [expr {$wait_periods * $period - $margin - $arrival}] $pin
    } elseif {[dict exists $setup_times $cell/$lib_pin]} {
      set margin [dict get $setup_times $cell/$lib_pin]
      record capture $class any [expr {$wait_periods * $period - $margin - $arrival}] $pin
    } else {
      lappend unknown $pin
    }
  }
}

set errors 0
if {[llength $unknown]} {
  puts "scan_en: FAIL corner $corner, [llength $unknown] loads with no library setup time, such as [lrange $unknown 0 4]"
  incr errors
}
set low -1e9
set high 1e9
foreach change {enter leave capture} {
  foreach key [lsort [dict keys $worst [list $change * *]]] {
    lassign [dict get $worst $key] margin pin
    lassign $key change class clock
    if {$margin < 0} {
      incr errors
    }
    if {$change eq "enter" && $class ne "divider hold" || $change eq "leave" && $class eq "divider"} {
      set high [expr {min($high, $delay_max + $margin)}]
    } elseif {$change ne "capture"} {
      set low [expr {max($low, $delay_min - $margin)}]
    }
    puts [format "scan_en: %s corner %s %s %s %s, %d pins, worst margin %.3f ns at %s" \
      [expr {$margin >= 0 ? "PASS" : "FAIL"}] $corner $change $class $clock [dict get $counts $key] $margin $pin]
  }
}

# every scan flop must take its scan enable from scan_en, and the divider must see it
set enables 0
set dividers 0
dict for {key count} $counts {
  lassign $key change class clock
  if {$change eq "enter" && $class eq "scan enable"} {
    incr enables $count
  }
  if {$change eq "enter" && $class eq "divider"} {
    incr dividers $count
  }
}
if {$scan_flops == 0 || $enables != $scan_flops || $dividers == 0} {
  puts "scan_en: FAIL corner $corner, scan_en reaches $enables of $scan_flops scan-enable pins and $dividers divider flops"
  exit 1
}
set leaving [expr {$last_phase eq "" ? "any phase" : $last_phase}]
set window [format "scan_en may change %.3f to %.3f ns after a rising test_clk edge at the port" $low $high]
if {$errors} {
  puts "scan_en: FAIL corner $corner, $errors results negative for a change $delay_min to $delay_max ns after a\
    rising test_clk edge, leaving shift after $leaving, $window"
  exit 1
}
puts "scan_en: PASS corner $corner, $scan_flops scan-enable pins, leaving shift after $leaving, $window"
