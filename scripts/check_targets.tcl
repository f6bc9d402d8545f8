# floorplan and scan targets on a stage database
source $::env(PROJECT_DIR)/flow/units.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PROJECT_DIR)/flow/geometry.tcl
set failures {}

proc expect {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc area {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# utilization, with scan flops at the area of their plain twins
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set plain [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [area $master] - [area $plain]}]
  }
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {$core_w * $core_h}]
set utilization [expr {100.0 * ($cell_area - $scan_growth) / $core_area}]
set aspect [expr {$core_h / $core_w}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "core %.1f x %.1f um, aspect %.3f" $core_w $core_h $aspect]
puts [format "utilization %.1f%% before scan, %.1f%% with it" $utilization [expr {100.0 * $cell_area / $core_area}]]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
expect {abs($utilization - 52.0) <= 3.0} [format "utilization %.1f%% is not about 52%%" $utilization]
expect {$aspect >= 1.0 && $aspect <= 1.3} [format "aspect %.3f is outside 1.0 to 1.3" $aspect]
expect {$slvt_share <= 35.0} [format "SLVT share %.1f%% is above 35%%" $slvt_share]

# fixed outline
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
puts [format "die %.3f x %.3f um, %.1f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area]
expect {$die_area <= 29400.0} [format "die area %.1f um2 is above 29,400 um2" $die_area]
foreach {name figures} [list DIE_AREA [list $die_x0 $die_y0 $die_x1 $die_y1] CORE_AREA [list $core_x0 $core_y0 $core_x1 $core_y1]] {
  foreach given $::env($name) actual $figures {
    expect {abs($given - $actual) < 0.002} [format "%s is %s in the settings but %.3f %.3f %.3f %.3f in the database" $name $::env($name) {*}$figures]
  }
}

# macro keep-outs: no row within a macro's halo
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $boxes {
    lassign $keepout x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "row [$row getName] enters the keep-out of $macro"
    }
  }
}

# cells stand clear of the keep-outs once placement is legal
if {![regexp {^(2_|3_[1-4])} $::env(STAGE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1 macro
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend failures "[$inst getName] lies in the keep-out of $macro"
      }
    }
  }
}

# macro orientation, queue pins facing the channels
for {set p 0} {$p < 4} {incr p} {
  set queues {}
  set maps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "port${p}\[.\]" [$inst getName]]} {
      if {$master eq "fakeregfile_128x64"} {
        lappend queues [list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]]
      } elseif {$master eq "fakeram7_64x28"} {
        lappend maps [$inst getOrient]
      }
    }
  }
  set orients {}
  foreach queue [lsort -integer -index 0 $queues] {
    lappend orients [lindex $queue 1]
  }
  expect {$orients eq {MY R0 MY R0}} "port $p queue orientations $orients do not face the channels"
  expect {$maps eq {MY MY}} "port $p map orientations $maps"
}

# pin sides per interface, ingress and encoder pins in their port's stripe
proc side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($x - $die_x0) < 0.5} { return [list west $y] }
  if {abs($x - $die_x1) < 0.5} { return [list east $y] }
  if {abs($y - $die_y0) < 0.5} { return [list south $x] }
  if {abs($y - $die_y1) < 0.5} { return [list north $x] }
  return [list none 0]
}
set rules {
  ing*_* west
  enc*_* east
  line_clk east line_rst_n east
  pt_in* south pt_out* north
  cfg_* north
  core_clk north reg_clk north scan_clk north
  core_rst_n north reg_rst_n north
  scan_en north scan_in* north scan_out* north
}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set wanted none
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  lassign [side $bterm] edge offset
  expect {$edge eq $wanted} "pin $name is on the $edge edge, not $wanted"
  if {[regexp {^(ing|enc)(\d)_} $name -> interface p]} {
    set lo [expr {$core_y0 + $p * $stripe_h}]
    expect {$offset >= $lo && $offset <= $lo + $stripe_h} "pin $name lies outside the stripe of port $p"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      expect {$level <= $top_layer} "pin $name is above $::env(MAX_ROUTING_LAYER)"
    }
  }
}
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "top routing layer is $::env(MAX_ROUTING_LAYER)"

# scan chains, once stitched: count, one domain each, every scan flop in one chain
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# the next scan input or scan_out behind a net, through the buffers and inverters of repair
proc chain_successor {net chain} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set stitched [expr {[file exists $::env(SCAN_CHAIN_FILE)] && ![string match 2_* $::env(STAGE)]}]
if {$stitched} {
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set domains {}
    set length 0
    set last NULL
    set next [chain_successor [[$block findBTerm "scan_in\[$chain\]"] getNet] $chain]
    while {$next ne "port" && $next ne "NULL"} {
      set name [$next getName]
      expect {[dict exists $scan_flops $name] && [dict get $scan_flops $name] == 0} "flop $name is not in exactly one chain"
      dict set scan_flops $name 1
      lappend domains [lindex [clock_source $next] 0]
      incr length
      set last $next
      set next [chain_successor [[$next findITerm QN] getNet] $chain]
    }
    expect {$length > 0 && $next eq "port"} "chain $chain does not reach scan_out\[$chain\]"
    set domains [lsort -unique $domains]
    expect {[llength $domains] == 1} "chain $chain crosses domains $domains"
    if {$last ne "NULL"} {
      set d_net [[$last findITerm D] getNet]
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
          expect {[lindex [clock_source [$iterm getInst]] 0] eq $domains} "chain $chain ends on a synchronizer's first stage"
        }
      }
    }
    puts "scan chain $chain: $domains, $length flops"
  }
  set missing 0
  dict for {name seen} $scan_flops {
    incr missing [expr {!$seen}]
  }
  expect {$missing == 0} "$missing scan flops are in no chain"
}

# the first few failures of each kind
set shown [dict create]
foreach failure $failures {
  regsub -all {\S*[0-9_.\[\]]\S*} $failure * kind
  dict incr shown $kind
  if {[dict get $shown $kind] <= 5} {
    puts "FAIL $failure"
  }
}
puts "check_targets $::env(STAGE): [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
