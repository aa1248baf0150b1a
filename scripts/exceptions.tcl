# usage, from the project's root:
#   LEVEL=track_group OUT=doc/exceptions_track_group.rst.inc sta -no_init -no_splash -threads 1 -exit scripts/exceptions.tcl
#   LEVEL=track_group MODE=shift sta -no_init -no_splash -threads 1 -exit scripts/exceptions.tcl
# optional: MODES, SDC_DIR, NETLIST, GROUP_LIB
set level $::env(LEVEL)
set root [pwd]
set script [file normalize [info script]]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints/$level"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$level/views/$level.v"}]
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

proc fail {text} {
  puts "exceptions: FAIL $text"
  exit 1
}

proc relative {file} {
  set prefix $::root/
  if {[string first $prefix $file] == 0} { return [string range $file [string length $prefix] end] }
  return $file
}

proc endpoints {side filter} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 100000000 -endpoint_path_count 1 \
                 -slack_max 1e30] {
    dict set pins [get_full_name [$end pin]] 1
  }
  return [dict keys $pins]
}

# one mode: count the endpoints of each exception
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set sdc [file normalize $sdc_dir/$mode.sdc]
  set liberties [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
  if {$level eq "track_formatter"} {
    lappend liberties [expr {[info exists ::env(GROUP_LIB)] ? $::env(GROUP_LIB) : "build/track_group/abstract/track_group.slow.lib"}]
  }
  foreach input [concat $liberties $netlist $sdc] {
    if {![file exists $input]} { fail "missing input $input" }
  }

  foreach liberty $liberties {
    read_liberty $liberty
  }
  read_verilog $netlist
  link_design $level

  # record every exception with its place in the SDC
  # Path exceptions other than delay limits are held back until each one's endpoints are counted, since a false path
  # would hide the paths of the next one. Delay limits stay in, because they time paths that have no clock.
  set calls {}
  foreach command $exception_commands {
    if {[info commands ::sta::$command] eq ""} continue
    rename ::$command {}
    proc ::$command {args} "record $command \$args"
  }
  # held back, the false paths would come after an unset that should have cleared them
  rename ::unset_path_exceptions {}
  proc ::unset_path_exceptions {args} { fail "unset_path_exceptions is not supported here" }
  # The timer reads every caller's command as a list to find the SDC line, so no caller here may hold {*}.
  proc record {command arguments} {
    set file ""
    set line 0
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::script} {
        set file [relative [file normalize [dict get $frame file]]]
        set line [dict get $frame line]
        break
      }
    }
    lappend ::calls [list $command $file $line $arguments]
    if {$command ni {set_false_path set_multicycle_path set_clock_groups}} {
      eval [linsert $arguments 0 ::sta::$command]
    }
  }
  if {[catch {uplevel #0 [list source $sdc]} message]} { fail "reading [relative $sdc]: $message" }
  cd $root

  set excepted {}
  set summed 0
  foreach call $calls {
    lassign $call command file line arguments
    if {$command ni $path_commands} {
      puts "exceptions: $mode $file:$line $command -"
      continue
    }
    set filters {}
    if {$command eq "set_clock_groups"} {
      set groups {}
      for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word eq "-group"} {
          lappend groups [lindex $arguments [incr at]]
        } elseif {$word in {-name -comment}} {
          incr at
        }
      }
      if {[llength $groups] == 1} {
        set rest [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
        lappend groups $rest
      }
      foreach from $groups {
        foreach to $groups {
          if {$from ne $to} { lappend filters [list -from $from -to $to] }
        }
      }
    } else {
      set filter {}
      for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
          lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-comment"} {
          incr at
        }
      }
      lappend filters $filter
    }
    set covered {}
    foreach filter $filters {
      foreach pin [endpoints min_max $filter] { dict set covered $pin 1 }
    }
    set count [dict size $covered]
    set excepted [dict merge $excepted $covered]
    incr summed $count
    puts "exceptions: $mode $file:$line $command $count"
  }

  foreach call $calls {
    lassign $call command file line arguments
    if {$command in {set_false_path set_multicycle_path set_clock_groups}} { eval [linsert $arguments 0 ::sta::$command] }
  }
  set timed [llength [endpoints max {}]]
  puts "exceptions: $mode total exceptions [llength $calls] summed $summed distinct [dict size $excepted] timed $timed"
  exit 0
}

# all modes: one session each, then the table
if {![info exists ::env(OUT)]} { fail "OUT names no table file" }
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift capture}}]
foreach mode $modes {
  set ::env(MODE) $mode
  set session($mode) [open |[list sta -no_init -no_splash -threads 1 -exit $script 2>@1] r]
}
unset ::env(MODE)

set rows {}
set failed 0
foreach mode $modes {
  set log [read $session($mode)]
  if {[catch {close $session($mode)} message]} {
    puts $log
    fail "mode $mode: $message"
  }
  set finished 0
  foreach text [split $log \n] {
    if {[regexp {^exceptions: \S+ (\S+):(\d+) (\S+) (\S+)$} $text -> file line command count]} {
      lappend found($mode) [list $file $line $command $count]
    } elseif {[regexp {^exceptions: \S+ total exceptions (\d+) summed (\d+) distinct (\d+) timed (\d+)$} $text -> \
                 exceptions($mode) summed($mode) distinct($mode) timed($mode)]} {
      set finished 1
    }
  }
  if {!$finished} {
    puts $log
    fail "mode $mode gave no totals"
  }
}

# the SDC's own words: a comment right above the exception, or above the block of exceptions that it opens, or
# after it on its line
proc source_lines {file} {
  if {![info exists ::source_text($file)]} {
    set channel [open $file]
    set ::source_text($file) [split [read $channel] \n]
    close $channel
  }
  return $::source_text($file)
}

proc command_start {lines index} {
  while {$index > 0 && [string index [string trimright [lindex $lines $index-1]] end] eq "\\"} { incr index -1 }
  return $index
}

proc command_text {lines index} {
  set text [lindex $lines $index]
  while {[string index [string trimright $text] end] eq "\\" && $index + 1 < [llength $lines]} {
    set text [string range [string trimright $text] 0 end-1][lindex $lines [incr index]]
  }
  return [regsub -all {\s+} [string trim $text] " "]
}

proc reason {file line} {
  set lines [source_lines $file]
  set index [expr {$line - 1}]
  if {[regexp {;\s*#\s*(.*\S)} [lindex $lines $index] -> comment]} { return $comment }
  set above [expr {$index - 1}]
  while {$above >= 0} {
    set start [command_start $lines $above]
    if {![regexp "^\\s*([join $::exception_commands |])\\M" [lindex $lines $start]]} break
    set above [expr {$start - 1}]
  }
  set comment {}
  while {$above >= 0 && [regexp {^\s*#\s*(.*)$} [lindex $lines $above] -> text]} {
    set comment [linsert $comment 0 [string trim $text]]
    incr above -1
  }
  set comment [join $comment " "]
  if {[llength [regexp -all -inline {\w+} $comment]] < 3} { return "" }
  return $comment
}

# a reason's first clause
proc brief {text} {
  return [string trim [lindex [split $text ",;"] 0]]
}

proc escape {text} {
  regsub -all {([*`|\\])} $text {\\\1} text
  regsub -all {_(\s|$)} $text {\\_\1} text
  return $text
}

# the words of a command as written, with bracketed and braced words whole
proc words {text} {
  set found {}
  set word ""
  set depth 0
  foreach char [split $text ""] {
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} { lappend found $word }
      set word ""
      continue
    }
    append word $char
    if {$char in {[ \{}} { incr depth } elseif {$char in {] \}}} { incr depth -1 }
  }
  if {$word ne ""} { lappend found $word }
  return $found
}

# names in the written objects, such as [get_ports {rst_n ring_rst_n}] or $spine_inputs
proc names {object} {
  if {[regexp {^\[get_(\w+)\s+(?:-\S+\s+)*(.*)\]$} $object -> kind list]} {
    set list [string trim $list "{} "]
    set kind [dict get {ports port pins pin clocks clock cells instance nets net} $kind]
    if {[llength $list] > 1 || [string match {*\**} $list]} { append kind s }
    return "$kind [join [lmap name $list { string cat `` $name `` }] {, }]"
  }
  return "``$object``"
}

proc describe {command text} {
  set rest [lrange [words $text] 1 end]
  set paths ""
  set flags {}
  set values {}
  for {set at 0} {$at < [llength $rest]} {incr at} {
    set word [lindex $rest $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      append paths " [string map {_ " "} [string range $word 1 end]] [names [lindex $rest [incr at]]]"
    } elseif {$word in {-group -comment -name}} {
      lappend flags $word [lindex $rest [incr at]]
    } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set value [lindex $values 0]
  switch $command {
    set_false_path {
      set kind [expr {"-hold" in $flags ? "no hold check" : "-setup" in $flags ? "no setup check" : "false path"}]
    }
    set_multicycle_path { set kind "multicycle $value[expr {"-hold" in $flags ? { (hold)} : {}}]" }
    set_max_delay { set kind "max delay $value ns" }
    set_min_delay { set kind "min delay $value ns" }
    set_clock_groups {
      set kind "clock groups"
      foreach {flag object} $flags {
        if {$flag eq "-group"} { append kind " " [names $object] }
      }
    }
    default { set kind "[string map {set_ "" _ " "} $command] on [names [lindex $values end]]" }
  }
  return $kind$paths
}

foreach mode $modes {
  foreach entry $found($mode) {
    lassign $entry file line command count
    set lines [source_lines $file]
    set text [command_text $lines [expr {$line - 1}]]
    set why [reason $file $line]
    if {$why eq ""} {
      puts "exceptions: FAIL $file:$line $command has no reason in a comment right above it"
      set failed 1
    }
    if {$command in $path_commands} {
      set key $text
      set cell $count
      set description [describe $command $text]
    } else {
      set written [words $text]
      set objects [lindex $written end]
      set key "$command $objects"
      set cell [expr {[llength $written] > 2 ? "at [lindex $written 1]" : "set"}]
      set description [describe $command "$command $objects"]
    }
    if {![dict exists $rows $key]} {
      dict set rows $key [dict create path [expr {$command in $path_commands}] description $description reasons {} cells {}]
    }
    dict set rows $key cells $mode $cell
    set reasons [dict get $rows $key reasons]
    dict lappend reasons [brief $why] $mode
    dict set rows $key reasons $reasons
  }
}
if {$failed} { exit 1 }

set table {}
lappend table ".. generated by scripts/exceptions.tcl from $sdc_dir/{[join $modes ,]}.sdc and $netlist; do not edit"
lappend table ""
lappend table ".. list-table:: Endpoints covered by each timing exception of $level"
lappend table "   :header-rows: 1"
lappend table "   :widths: [join [concat 34 42 [lrepeat [llength $modes] 8]]]"
lappend table ""
lappend table "   * - Exception"
lappend table "     - Reason"
foreach mode $modes {
  lappend table "     - $mode"
}
foreach path {1 0} {
  dict for {key row} $rows {
    if {[dict get $row path] != $path} continue
    set reasons [dict get $row reasons]
    if {[dict size $reasons] == 1} {
      set why [escape [lindex [dict keys $reasons] 0]]
    } else {
      set why [join [lmap {text in} $reasons { string cat [escape $text] " ([join $in {, }])" }] "; "]
    }
    lappend table "   * - [dict get $row description]"
    lappend table "     - $why"
    foreach mode $modes {
      lappend table "     - [expr {[dict exists $row cells $mode] ? [dict get $row cells $mode] : "\u2014"}]"
    }
  }
}
foreach {label array} {"Endpoints summed over the exceptions" summed "Distinct excepted endpoints" distinct \
                         "Timed endpoints" timed} {
  lappend table "   * - $label"
  lappend table "     -"
  foreach mode $modes {
    lappend table "     - [set ${array}($mode)]"
  }
}

set channel [open $::env(OUT) w]
fconfigure $channel -encoding utf-8
puts $channel [join $table \n]
close $channel

set total {}
foreach array {exceptions summed distinct timed} {
  set sum 0
  foreach mode $modes {
    puts "exceptions: $level $mode $array [set ${array}($mode)]"
    incr sum [set ${array}($mode)]
  }
  lappend total $array $sum
}
puts "exceptions: $level all modes [join $total { }]"
