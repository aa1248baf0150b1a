# usage: LAYOUT=final.odb SHAPES=out.txt openroad -exit tm2_shapes.tcl
set layout $::env(LAYOUT)
if {![file exists $layout]} {
  puts "tm2: FAIL missing input $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set handle [open $::env(SHAPES) w]
puts $handle "dbu [$block getDbUnitsPerMicron]"

proc put_box {box} {
  puts $::handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# straps, rings and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            puts $handle "[expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]"
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        put_box $box
      }
    }
  }
}

# signal wires, whose shapes the database's Tcl interface does not list, are read from the DEF written with it:
# the flow routes signals up to TopMetal1, so any TopMetal2 segment there fails rather than going unmeasured
set def_file [file rootname $layout].def
if {![file exists $def_file]} {
  puts "tm2: FAIL missing input $def_file"
  exit 1
}
set reader [open $def_file]
set in_nets 0
set signal_segments 0
while {[gets $reader line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {\mTopMetal2\M} $line]} {
    incr signal_segments
  }
}
close $reader
if {$signal_segments > 0} {
  puts "tm2: FAIL $signal_segments signal wire segments on TopMetal2 in $def_file, which this check does not measure"
  exit 1
}

# port pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        put_box $box
      }
    }
  }
}

# macro and block shapes, placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set rect [odb::Rect]
    $box getBox $rect
    $transform apply $rect
    puts $handle "[$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}
close $handle
