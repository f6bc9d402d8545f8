source $::env(FLOW_DIR)/sram_clocks.tcl

# the tree builder left two local gates of final-4 with no net on their clock pin. such a gate
# joins the net of the nearest local gate of its region, which the tree balanced as its own
global local_gate_pins
set rejoined 0
foreach entry $local_gate_pins {
  lassign $entry iterm tap_name
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance 0
  foreach other $local_gate_pins {
    lassign $other other_iterm other_tap
    if {$other_tap ne $tap_name || [$other_iterm getNet] eq "NULL"} {
      continue
    }
    lassign [[$other_iterm getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other_iterm
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "local gate [[$iterm getInst] getName] has no clock and no neighbour on $tap_name"
  }
  $iterm connect [$best getNet]
  incr rejoined
  puts "[[$iterm getInst] getName] had no clock net; joined [[$best getNet] getName] beside [[$best getInst] getName]"
}
puts "local gates: $rejoined of [llength $local_gate_pins] joined again after the tree"
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
}
estimate_parasitics -placement

# port budgets count from the clock arrival once the tree exists, so the constraints are read
# again before repair; the flow's own SDC leaves scan_en free, so shift paths get hold repair too.
# the func constraints of the earlier stages hold scan_en at 0, which stops scan_clk at the root
# multiplexers: left in place, scan_clk had no arrival to count the scan ports' budgets from, and
# the repair saw a 375 ps hold miss at every scan input
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/reghin_tcf_flow.sdc

# local gates sized up or split before the layout is routed, so that the router and the repairs
# below see them: final-4 left the ICGx4 gates to the routed layout, where 677 of 12,413 register
# clock pins passed sign-off's 60 ps at TT (worst 103.5 ps), and the gate ECO that sized them on
# the routed layout needed a second routing and left 154 pins over. The flow times at SS, where
# an ICG's output slew is 1.45 to 1.5 times its TT slew in the kit's tables (ICGx4, SLVT). On
# final-4 the gates' worst was 109.7 ps at SS on this estimate and 103.5 ps at TT on the routed
# layout, so the routed wires add about as much as the corner takes away: a target of 60 ps at SS
# here stood for about 57 ps at TT routed, too close to sign-off's 60 ps. The target of 40 ps at
# SS stands for about 38 ps at TT routed (an inference from those two figures, not a measured
# correlation). Each round takes every gate over the target, sizes it to
# the smallest ICG that meets it with the others as they stand, or splits its registers with a
# copy of the largest gate; later rounds see the load that the earlier ones put on the tree's nets.
source $::env(FLOW_DIR)/local_gates.tcl
set local_gate_target 40.0
estimate_parasitics -placement
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set counts [dict create over 0 sized 0 split 0 worst 0.0]
  foreach inst [$block getInsts] {
    if {![is_local_gate $inst]} {
      continue
    }
    set start [gate_worst_slew $inst]
    if {$start > [dict get $counts worst]} {
      dict set counts worst $start
    }
    if {$start <= $local_gate_target} {
      continue
    }
    dict incr counts over
    set name [$inst getName]
    set chosen [size_for_target $inst $local_gate_target]
    if {$chosen ne ""} {
      replace_cell [get_cells $name] $chosen
      dict incr counts sized
    } elseif {[$block findInst ${name}_copy] eq "NULL" && ![string match *_copy* $name]} {
      lassign [split_plan $inst] moved x y
      split_gate $name [lindex $::local_gate_sizes end] $x $y $moved
      dict incr counts split
      puts [format "local gates: %s %.1f ps, %d of %d registers to a copy" $name $start \
        [llength $moved] [expr {[llength $moved] + [llength [gate_sinks $inst]]}]]
    } else {
      replace_cell [get_cells $name] [lindex $::local_gate_sizes end]
      puts [format "local gates: %s %.1f ps, split already, largest size" $name $start]
    }
  }
  puts [format "local gates, round %d: worst register clock slew %.1f ps at SS on the estimate; %d over %.1f ps, %d sized up, %d split" \
    $round [dict get $counts worst] [dict get $counts over] $local_gate_target [dict get $counts sized] [dict get $counts split]]
  estimate_parasitics -placement
}
set worst_local 0.0
set over_local 0
foreach inst [$block getInsts] {
  if {[is_local_gate $inst]} {
    set slew [gate_worst_slew $inst]
    set worst_local [expr {max($worst_local, $slew)}]
    if {$slew > $local_gate_target} {
      incr over_local
    }
  }
}
puts [format "local gates after sizing: worst register clock slew %.1f ps at SS on the estimate, %d gates over %.1f ps" \
  $worst_local $over_local $local_gate_target]

# each chain is reordered so that flops under one leaf buffer follow each other: a hop then sees
# no skew and needs no hold buffer. groups keep the order of their first flop in the placed chain
set block [ord::get_db_block]
set chain_file $::env(SCAN_CHAIN_FILE)
set chains {}
set ::domain_of [dict create]
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    lappend chains [list $index $domain {}]
  } else {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
    dict set ::domain_of $line [lindex $chains end 1]
  }
}
close $input

# a synchroniser's first stage is a register whose D pin is reached from a register of another
# clock domain, directly or through the buffers and inverters that repair put on the wire; the
# crossings of the sign-off settings name every such register *_sync.stage1*
proc first_stage {inst} {
  global domain_of
  if {[string match *_sync.stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[dict exists $domain_of $name]} {
      return [expr {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# a chain never ends on a first stage: the last register that is not one is moved to the end
proc end_off_first_stage {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      if {$i == [llength $order] - 1} {
        return $order
      }
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "every register of a chain is a synchroniser's first stage"
}

# the placed order is traced in the database from each chain's scan_in port buffer, through any
# buffer that placement repair put on a hop
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_order {index} {
  set block [ord::get_db_block]
  set net [[[$block findInst scan_in_${index}_port_buffer] findITerm Y] getNet]
  set order {}
  while {[set next [next_in_chain $net]] ne ""} {
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

set output [open $chain_file.part w]
set same_leaf 0
set same_leaf_before 0
set hops 0
foreach chain $chains {
  lassign $chain index domain names
  set placed [chain_order $index]
  if {[llength $placed] != [llength $names]} {
    error "chain $index has [llength $placed] flops in the database and [llength $names] in $chain_file"
  }
  set groups [dict create]
  foreach inst $placed {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]
  set order [end_off_first_stage $order]
  set scan_in [[[lindex $placed 0] findITerm SI] getNet]
  set previous_leaf ""
  foreach inst $placed {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} {
      incr same_leaf_before
    }
    set previous_leaf $leaf
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $scan_in
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} {
      incr same_leaf
    }
    set previous_leaf $leaf
    incr hops
  }
  set out_buffer [$block findInst scan_out_${index}_port_buffer]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  puts $output "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $output [$inst getName]
  }
}
close $output
if {$hops == 0} {
  error "no scan chain read from $chain_file"
}
file rename -force $chain_file.part $chain_file
puts "scan chains reordered by leaf: $same_leaf of $hops hops under one leaf buffer, $same_leaf_before before"

# the chains were changed in the database behind the timer's back, so parasitics are estimated
# only now
estimate_parasitics -placement

# shift-mode balance: scan_clk reaches the line_clk and reg_clk trees through the scan leg (B1)
# of their root multiplexers, and that leg is delayed until each domain's mean insertion under
# scan_clk meets core_clk's. functional insertion stays as it is. OpenSTA passes no edge through
# a clock gate whose SE is held, so each tree's share below its multiplexer is measured in
# functional mode and the multiplexer's output in shift mode
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mux_output {clock} {
  return [get_pins u_[string map {_clk {}} $clock]_clock_mux.u_mux/Y]
}

set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports scan_en]
foreach clock {core_clk line_clk reg_clk} {
  set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock"]
  set ::below($clock) [expr {[mean_arrival $pins] - [get_property [mux_output $clock] arrival_max_rise]}]
}
set_case_analysis 1 [get_ports scan_en]
proc shift_mean {clock} {
  global below
  return [expr {[get_property [mux_output $clock] arrival_max_rise] + $below($clock)}]
}

# the estimate puts the core_clk trunk's wide M6 and M7 wires on M5, so it reads core_clk about
# 40 ps late against the routed tree; the target lies halfway
set target [expr {[shift_mean core_clk] - 20.0}]
foreach clock {line_clk reg_clk} mux {u_line_clock_mux.u_mux u_reg_clock_mux.u_mux} {
  set start [shift_mean $clock]
  set box [[$block findInst $mux] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set stages 0
  while {[shift_mean $clock] < $target - 8.0 && $stages < 24} {
    set cell [expr {$target - [shift_mean $clock] > 30.0 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/B1] -location $location \
      -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay_net]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr stages
  }
  puts [format "shift mode: %s mean insertion %.1f ps, %.1f ps after %d delay buffers, target %.1f ps" \
    $clock $start [shift_mean $clock] $stages $target]
}
unset_case_analysis [get_ports scan_en]

repair_timing_helper
detailed_placement
global_connect
