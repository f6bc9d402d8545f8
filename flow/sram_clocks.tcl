global sram_clock_pins

proc clock_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# leaf buffers of the tree below a tap
proc tree_leaves {tap} {
  set leaves {}
  set pending [list $tap]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set is_leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL" && [clock_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# an SRAM clock pin loads a leaf as much as 40 flops, so each gets a leaf buffer of its own,
# fed from the same net as the nearest leaf of its region's tree. the buffer is the strongest
# leaf cell of the trees, and stands halfway between that net's driver and the pin: in final-2 a
# leaf-sized buffer at the pin hung a long wire on the shared net and clocked port 1's map
# SRAMs 25 ps after every flop (core_clk skew 87.2 ps); on that database's placement this
# choice brought the latest SRAM clock pin 35 ps earlier, under the latest flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if {$sram_clock_master eq "NULL"} {
  error "no BUFx12f_ASAP7_75t_SL in the libraries"
}
set leaves_of [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm tap_name
  if {![dict exists $leaves_of $tap_name]} {
    set tap [$block findNet $tap_name]
    if {$tap eq "NULL"} {
      error "tree tap $tap_name is gone"
    }
    dict set leaves_of $tap_name [tree_leaves $tap]
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
  }
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves_of $tap_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer below $tap_name"
  }

  set macro [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set name [string map {. _ \\ {} [ {} ] {}} "clkbuf_sram_${macro}_${pin}"]
  set buffer [odb::dbInst_create $block $sram_clock_master $name]
  set feed [[[$best findITerm A] getNet] getFirstOutput]
  if {$feed eq "NULL"} {
    error "the input net of [$best getName] has no driver"
  }
  lassign [[$feed getInst] getLocation] feed_x feed_y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min(($pin_x + $feed_x) / 2, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min(($pin_y + $feed_y) / 2, [$core yMax] - 1000))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s beside %s" $macro $pin $name [$best getName]]
}
