# local clock gates and their registers: shared by the tree stage (flow/post_cts.tcl), which sizes
# and splits the gates on the placement's estimate before the layout is routed, and by the gate
# ECO (flow/gate_eco_plan.tcl and flow/gate_eco.tcl), which does the same on the routed layout's
# extraction for the gates that still pass the target there.
#
# A local gate (ICGx4 from synthesis) drives the 28 registers of a header store entry, the 33 of
# a line FIFO slot half or the 17 of a builder step record entry. Sign-off holds every register clock pin to 60 ps of slew at TT.

set ::local_gate_sizes {ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}

# the ports' ingress and builder gates are the regional gates; every other ICG is a local gate
proc is_local_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] &&
    ![regexp {^u_port\d\.u_(ingress|builder)_gate\.u_icg$} [$inst getName]]}]
}

proc gate_sinks {inst} {
  set result {}
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "local gate [$inst getName] has no net on GCLK"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# worst slew of the gate's register clock pins, in the timer's units (ps), at the worst corner
# loaded
proc gate_worst_slew {inst} {
  set worst 0.0
  foreach iterm [gate_sinks $inst] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# two groups by place: start from the two sinks farthest apart, then assign each sink to the
# nearer centre and move the centres, a few rounds
proc split_sinks {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set best -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point iterm x y
      set distances {}
      foreach centre $centres {
        lappend distances [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      }
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    set centres {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $groups $centres]
}

# the second group of a gate's registers, as {instance pin} pairs, and where its copy goes
proc split_plan {inst} {
  lassign [split_sinks [gate_sinks $inst]] groups centres
  set moved {}
  foreach point [lindex $groups 1] {
    set iterm [lindex $point 0]
    lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set centre [lindex $centres 1]
  return [list $moved [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]]
}

# the copy takes the gate's name with _copy (_copy2 and on where a copy exists already), and its
# output net that name with _gclk; it shares the gate's clock, enable and test enable
proc split_gate {name master x y moved} {
  set block [ord::get_db_block]
  replace_cell [get_cells $name] $master
  set inst [$block findInst $name]
  set copy_name ${name}_copy
  for {set n 2} {[$block findInst $copy_name] ne "NULL"} {incr n} {
    set copy_name ${name}_copy$n
  }
  set name $copy_name
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach sink $moved {
    lassign $sink sink_name pin
    set iterm [[$block findInst $sink_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# the smallest size that brings the gate's worst register clock pin to the target, or "" where
# even the largest does not; the gate is left as it was
proc size_for_target {inst target} {
  set local_gate_sizes $::local_gate_sizes
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set chosen ""
  foreach size $local_gate_sizes {
    replace_cell [get_cells $name] $size
    if {[gate_worst_slew $inst] <= $target} {
      set chosen $size
      break
    }
  }
  replace_cell [get_cells $name] $original
  return $chosen
}
