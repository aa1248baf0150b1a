# usage: DESIGN=track_formatter BUILD_DIR=build/track_formatter SDC_FILE=constraints/track_formatter/func.sdc
#        CORNER=slow|fast THREADS=n openroad -exit scripts/reset_report.tcl
# each reset bypass multiplexer's distribution in the final database: pins, buffers and levels, worst slew, and
# recovery (slow) or removal (fast) slack at its reset pins, from the flow's extracted parasitics
source flow/lib/openroad.tcl
source flow/lib/reset_tree.tcl
set corner $::env(CORNER)

read_db $build/final.odb
read_timing_views $corner
set ::clock_tree_built 1
read_constraints
read_spef $build/final.$corner.spef

proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set depth [expr {max($depth, 1 + [tree_depth [$output getNet]])}]
  }
  return $depth
}

set drivers [reset_bypass_drivers 8]
if {[llength $drivers] == 0} {
  puts "reset_report: FAIL no reset bypass multiplexer drives more than 8 reset pins"
  exit 1
}
set kind [expr {$corner eq "slow" ? "recovery" : "removal"}]
puts [format "%-60s %-14s %6s %8s %7s %9s %12s" driver cell pins buffers levels slew_ns ${kind}_ns]
foreach driver $drivers {
  set net [[$driver findITerm X] getNet]
  set buffers {}
  set sinks [reset_tree_sinks $net buffers]
  set worst_slack 1e9
  set worst_slew 0.0
  set pins [lmap iterm $sinks {get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  foreach buffer $buffers {
    lappend pins [get_pins [string map {\\ {}} "[$buffer getName]/A"]]
  }
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  foreach iterm $sinks pin [lrange $pins 0 [expr {[llength $sinks] - 1}]] {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
    set slack [get_property $pin [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]]
    set worst_slack [expr {min($worst_slack, $slack)}]
  }
  puts [format "%-60s %-14s %6d %8d %7d %9.3f %12.3f" [string map {\\ {}} [$driver getName]] \
    [[$driver getMaster] getName] [llength $sinks] [llength $buffers] [expr {[tree_depth $net] + 1}] $worst_slew $worst_slack]
}
puts "reset_report: done corner $corner"
