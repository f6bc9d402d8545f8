# gate ECO, first session: which local clock gates to size up or to split, judged at TT
#
# sign-off holds every register clock pin to 60 ps of slew at TT. A local gate (ICGx4) drives the
# 28 registers of a header store entry or the 33 of a line FIFO slot half, and where those
# registers lie spread out the gate's output slew passes that. This session reads the ECO stage's
# routed database with its extraction and the kit's TT libraries, and for each local gate whose
# worst register clock pin is over the target takes the smallest ICG that meets it. Where even
# the largest does not, the gate's registers are split into two groups by place, and the second
# group gets a copy of the gate beside it (same clock, enable and test enable). The plan is written
# as Tcl for the second session, which makes the changes and routes them.
set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_spef $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/reghin_tcf_func.sdc
set_propagated_clock [all_clocks]

# 10 ps below sign-off's 60 ps, for the change of the extraction once the nets are routed again
set target 50.0
set sizes {ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set block [ord::get_db_block]

proc sinks {inst} {
  set result {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc worst_slew {inst} {
  set worst 0.0
  foreach iterm [sinks $inst] {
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

set plan [open $::env(RESULTS_DIR)/gate_eco_plan.tcl w]
puts $plan "# written by flow/gate_eco_plan.tcl: local gates to size up or to split, target $target ps at TT"
set counts [dict create kept 0 sized 0 split 0]
set worst_before 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^u_port\d\.u_(ingress|builder)_gate\.u_icg$} $name]} {
    continue
  }
  set start [worst_slew $inst]
  if {$start > $worst_before} {
    set worst_before $start
  }
  if {$start <= $target} {
    dict incr counts kept
    continue
  }
  set original [[$inst getMaster] getName]
  set chosen ""
  foreach size $sizes {
    replace_cell [get_cells $name] $size
    set slew [worst_slew $inst]
    if {$slew <= $target} {
      set chosen $size
      break
    }
  }
  replace_cell [get_cells $name] $original
  if {$chosen ne ""} {
    puts $plan [list resize_gate $name $chosen]
    puts [format "gate eco: %-64s %6.1f ps, %s %6.1f ps" $name $start $chosen $slew]
    dict incr counts sized
  } else {
    lassign [split_sinks [sinks $inst]] groups centres
    set moved {}
    foreach point [lindex $groups 1] {
      set iterm [lindex $point 0]
      lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set centre [lindex $centres 1]
    puts $plan [list split_gate $name [lindex $sizes end] [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}] $moved]
    puts [format "gate eco: %-64s %6.1f ps even as %s; %d of %d registers to a copy of the gate" \
      $name $slew [lindex $sizes end] [llength $moved] [llength [sinks $inst]]]
    dict incr counts split
  }
}
close $plan
puts [format "gate eco: worst local gate register clock slew %.1f ps at TT; %d gates kept, %d sized up, %d split" \
  $worst_before [dict get $counts kept] [dict get $counts sized] [dict get $counts split]]
