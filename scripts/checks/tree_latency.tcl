# usage: CORNER=slow|fast MODE=func|shift SDC=... TOP_NETLIST=... GROUP_NETLIST=... TOP_SPEF=... GROUP_SPEF=...
#   sta -exit tree_latency.tcl
# register clock latency by tree, both levels flat, from the top's clock ports
set check tree_latency
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "tree_latency: FAIL loading the flat design: $message"
  exit 1
}

# the sign-off's mean arrival of each register's active edge, midway between early and late
set latencies [::clock_arrival::latencies]
if {[dict size $latencies] == 0} {
  puts "tree_latency: FAIL mode $mode corner $corner, no register clock pin found"
  exit 1
}

puts [format "%-12s %-8s %9s %9s %9s %9s %9s" clock part registers min_ns mean_ns max_ns skew_ns]
dict for {clock pins} $latencies {
  set values [dict create]
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set part [expr {[regexp {^u_group(\d)/} $name -> group] ? "group$group" : "top"}]
    foreach {key seconds} $corners {
      dict lappend values $part [expr {$seconds * 1e9}]
    }
  }
  foreach part [lsort [dict keys $values]] {
    set list [dict get $values $part]
    set count [llength $list]
    set low [tcl::mathfunc::min {*}$list]
    set high [tcl::mathfunc::max {*}$list]
    set mean [expr {[tcl::mathop::+ {*}$list] / $count}]
    puts [format "%-12s %-8s %9d %9.3f %9.3f %9.3f %9.3f" $clock $part $count $low $mean $high [expr {$high - $low}]]
  }
}
puts "tree_latency: done mode $mode corner $corner"
