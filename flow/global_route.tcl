# clock nets above the leaves, the trunk among them, on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7


# the tree builder hangs a lone far register on a branch net of the tree, beside the buffers of
# the level below: in final-2 three such registers (the builder gate enables of ports 1 and 2
# among them) sat 60 to 94 um from their driver with 106 ps of clock slew at TT. each register on
# a net that also feeds clock buffers gets a leaf buffer of its own, fed from that net and placed
# halfway to it, which keeps its clock and its gate
proc tree_buffer {inst} {
  if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
if {$leaf_master eq "NULL"} {
  error "no BUFx8_ASAP7_75t_SL in the libraries"
}
set sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
    continue
  }
  set registers {}
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      set feeds_buffer 1
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$feeds_buffer} {
    foreach iterm $registers {
      lappend sinks [list $iterm $net $driver]
    }
  }
}
foreach sink $sinks {
  lassign $sink iterm net driver
  set register [$iterm getInst]
  lassign [$register getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set name [string map {. _ \\ {} [ {} ] {} $ _} "clkbuf_sink_[$register getName]"]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  puts [format "clock sinks: %s taken off %s, %.1f um from its driver" [$register getName] [$net getName] \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]]
}
puts "clock sinks: [llength $sinks] registers taken off branch nets onto leaf buffers of their own"
if {[llength $sinks] > 0} {
  detailed_placement
}
