# Each port's registers back into (or next to) their stripe after global placement. The placer
# pulls registers that the register logic reads (SDU and drop counters, map frame count) up to
# 100 um north of their port, next to the read multiplexer, where their region's clock tree then
# needs a repeater (431 ps insertion in the first tree run). Such a register, and the logic that
# feeds only it, goes to the nearest point within hold_reach of its stripe; the read multiplexer's
# wires stretch instead of the clock tree. Fences per stripe were tried in global placement and
# failed there: the placer takes a fence's area from every cell outside it (flops only: 300%
# utilization of the rest), and whole ports fill their stripes to the placement density with the
# SRAMs (it diverged). Then the chains are stitched by location as before.
source $::env(FLOW_DIR)/geometry.tcl
global hold_reach
set hold_reach 4.0

proc hold_target {inst p} {
  global core_y0 stripe_h hold_reach dbu
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set low [expr {$core_y0 + $p * $stripe_h - $hold_reach}]
  set high [expr {$core_y0 + ($p + 1) * $stripe_h + $hold_reach}]
  if {$y >= $low && $y <= $high} {
    return ""
  }
  set target [expr {$y < $low ? $low : $high}]
  return [expr {round(([$box yMin] / double($dbu) + $target - $y) * $dbu)}]
}

set moved [dict create]
set named 0
set relocated 0
set farthest [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_port(\d)\.} [$inst getName] -> p]} {
    continue
  }
  dict set moved [$inst getName] $p
  set y_new [hold_target $inst $p]
  if {$y_new eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set farthest $p [expr {max([dict get $farthest $p], abs($y_new - $y) / double($dbu))}]
  $inst setLocation $x $y_new
  incr named
}

# logic whose every load is a port's cell joins that port, a level at a time, however deep the cone
# (a counter's carry chain runs 13 levels)
set frontier $moved
while {[dict size $frontier] > 0} {
  set added {}
  dict for {name p} $frontier {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {[dict exists $moved $source_name] || [$source isFixed] || [[$source getMaster] isBlock]
          || [regexp {^(DFF|SDF|ICG)} [[$source getMaster] getName]]} {
        continue
      }
      set exclusive 1
      foreach out [$source getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {[$load isInputSignal] && (![dict exists $moved $load_name] || [dict get $moved $load_name] != $p)} {
            set exclusive 0
          }
        }
        if {[llength [[$out getNet] getBTerms]] > 0} {
          set exclusive 0
        }
      }
      if {$exclusive} {
        set y_new [hold_target $source $p]
        if {$y_new ne ""} {
          lassign [$source getLocation] x y
          $source setLocation $x $y_new
          incr relocated
        }
        lappend added $source_name $p
      }
    }
  }
  set frontier [dict create]
  foreach {name p} $added {
    dict set moved $name $p
    dict set frontier $name $p
  }
}
puts [format "hold_ports: %d named port cells and %d cells of the logic feeding only them moved to within %.1f um of their stripe" \
  $named $relocated $hold_reach]
dict for {p d} $farthest {
  puts [format "hold_ports: port %d farthest move %.1f um" $p $d]
}

source $::env(FLOW_DIR)/scan_stitch.tcl
