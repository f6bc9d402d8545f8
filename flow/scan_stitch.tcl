source $::env(FLOW_DIR)/units.tcl
global block dbu clock_of
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain
set domains {core_clk line_clk reg_clk}
set clock_of [dict create]
foreach domain $domains {
  dict set members $domain {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [lindex [clock_source $inst] 0]
  if {[lsearch $domains $clock] < 0} {
    error "scan flop [$inst getName] is clocked from $clock"
  }
  dict set clock_of [$inst getName] $clock
  dict lappend members $clock $inst
}

# one chain for each domain, the rest to the domains with the longest chains
set chain_count $::env(SCAN_CHAINS)
foreach domain $domains {
  if {[llength [dict get $members $domain]] == 0} {
    error "no scan flops on $domain"
  }
  dict set chains $domain 1
}
for {set i [llength $domains]} {$i < $chain_count} {incr i} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    set length [expr {[llength [dict get $members $domain]] / double([dict get $chains $domain])}]
    set best [expr {[llength [dict get $members $longest]] / double([dict get $chains $longest])}]
    if {$length > $best} {
      set longest $domain
    }
  }
  dict incr chains $longest
}

# a synchronizer's first stage takes its D straight from another domain's flop
proc first_stage {inst} {
  global clock_of
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
      if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch by location: bands by y for each chain, snaking rows of 5 um inside a band
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set chain 0
foreach domain $domains {
  set flops {}
  foreach inst [dict get $members $domain] {
    lassign [location $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -real -index 2 $flops]
  set count [dict get $chains $domain]
  set total [llength $flops]
  for {set c 0} {$c < $count} {incr c} {
    set band [lrange $flops [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set band_y0 [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set row [expr {int(($y - $band_y0) / 5.0)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    set order {}
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
    if {[first_stage [lindex $order end]]} {
      set order [lreverse $order]
    }
    if {[first_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # scan_in to the first flop, each QN to the next SI, the last QN to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }

    puts $chain_file "chain $chain $domain [llength $order]"
    foreach inst $order {
      puts $chain_file [$inst getName]
    }
    puts "scan chain $chain: $domain, [llength $order] flops"
    incr chain
  }
}
close $chain_file

# port buffers on the scan ports, which were unconnected when the placer buffered the others
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction index]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_${direction}_${index}_port_buffer]
  set port_net [odb::dbNet_create $block scan_${direction}_${index}_port]
  $bterm disconnect
  $bterm connect $port_net
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# repair leaves scan_en alone because case analysis holds it, so its buffer
# tree is built here: its slew would otherwise reach the clock multiplexers
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets scan_en] [rsz::check_max_wire_length [rsz::parse_max_wire_length {}] false] 0.0 0.0

# new scan flops and the placer's buffers join the supply nets
global_connect
