# the hand-off abstract against the routed layout and the pin sides of the specification
read_db $::env(RESULTS_DIR)/6_final.odb
read_lef $::env(VIEW_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc expect {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

set master [[ord::get_db] findMaster reghin_tcf]
if {$master eq "NULL"} {
  puts "FAIL no macro reghin_tcf in $::env(VIEW_LEF)"
  puts "views check FAILED: [file tail $::env(VIEW_LEF)]"
  exit 1
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
expect {[$master getType] eq "BLOCK"} "class is [$master getType], not BLOCK"
expect {[$master getWidth] == $width && [$master getHeight] == $height} \
  "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um differs from the die"

# signal pins: the side and layer of the specification, and the layout's own shape
proc side_of {name} {
  switch -glob $name {
    ing* { return west }
    enc* - line_clk - line_rst_n { return east }
    pt_in* { return south }
    default { return north }
  }
}
proc side_of_box {box} {
  global width height
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $height} { return north }
  return inside
}
set layer_of_side {west M4 east M4 south M5 north M5}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "$name has no pin in the abstract"
    continue
  }
  expect {[$mterm getIoType] eq [$bterm getIoType]} "$name is [$mterm getIoType] in the abstract"
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set layout {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  expect {[lsort $shapes] eq [lsort $layout]} "$name: abstract shape $shapes, layout $layout"
  set side [side_of $name]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      expect {[side_of_box $box] eq $side} "$name lies on the [side_of_box $box] edge, not the $side"
      expect {[[$box getTechLayer] getName] eq [dict get $layer_of_side $side]} \
        "$name is on [[$box getTechLayer] getName], not [dict get $layer_of_side $side]"
    }
  }
}
foreach mterm [$master getMTerms] {
  expect {[$block findBTerm [$mterm getName]] ne "NULL"} "[$mterm getName] is no port of the layout"
}

# supply pins on the layout's M7 straps
foreach net {VDD VSS} {
  set straps 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        incr straps
      }
    }
  }
  set shapes 0
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    lappend failures "no $net pin"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      expect {[[$box getTechLayer] getName] eq "M7"} "$net has a shape on [[$box getTechLayer] getName]"
      incr shapes
    }
  }
  expect {$shapes == $straps} "$net has $shapes pin shapes for $straps M7 straps"
  puts "$net: $shapes pin shapes on M7"
}

# M1 to M7 blocked over the whole outline, M8 and M9 left to the chip
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend blocked [$layer getName]
  }
  expect {[$layer getRoutingLevel] <= 7} "obstruction on [$layer getName]"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  expect {$layer in $blocked} "$layer is not blocked over the whole outline"
}

puts "$signal_pins signal pins, blocked layers: [lsort -unique $blocked]"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "views check FAILED: [file tail $::env(VIEW_LEF)]"
  exit 1
}
puts "views check passed: [file tail $::env(VIEW_LEF)]"
