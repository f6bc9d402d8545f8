source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl


# where every cell stood and what it was, so that changed cells can be found after the repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc report_state {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -digits 1
  report_checks -path_delay max -digits 1
  puts "eco: slew [sta::max_slew_violation_count] and capacitance [sta::max_capacitance_violation_count] violations"
}
report_state "routed database as read"

# shift-mode balance on the extracted trees: the scan leg's delay buffers of line_clk and reg_clk
# are resized toward core_clk's mean insertion under scan_clk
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

set target [shift_mean core_clk]
set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
foreach clock {line_clk reg_clk} {
  set start [shift_mean $clock]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_scan_delay* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set changes 0
  foreach inst $chain {
    if {abs($target - [shift_mean $clock]) <= 4.0} {
      break
    }
    set original [[$inst getMaster] getName]
    set best_master $original
    set best_error [expr {abs($target - [shift_mean $clock])}]
    foreach master $sizes {
      replace_cell [$inst getName] $master
      set error [expr {abs($target - [shift_mean $clock])}]
      if {$error < $best_error} {
        set best_master $master
        set best_error $error
      }
    }
    replace_cell [$inst getName] $best_master
    if {$best_master ne $original} {
      incr changes
    }
  }
  puts [format "eco: shift mode %s mean insertion %.1f ps, %.1f ps after %d resized delay buffers, core_clk %.1f ps" \
    $clock $start [shift_mean $clock] $changes $target]
}
unset_case_analysis [get_ports scan_en]

# repair: sizing and threshold swaps first, buffers only for what they leave. design repair runs
# on the extracted values alone, because with the global route as the source of changed nets it
# stopped on nets whose loads share a routing cell (RSZ-0074)
repair_design -verbose

# timing repair estimates the nets that it changes from their global route, and the rest keep
# their extracted values. without a parasitics source it timed changed nets by a wire-load model
# (EST-0027), which put hold at -319 ps where the extraction gave -2.5 ps
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
source $::env(FLOW_DIR)/global_route.tcl
global_route
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap" -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_state "after repair, before placement"

# only new and changed cells move: the rest is locked around the legaliser. fill comes out first,
# since a locked filler stays, and left no room for five of seven changed cells (DPL-0036)
remove_fillers
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"

if {[llength $changed] > 0} {
  set legal [expr {![catch detailed_placement message]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {!$legal} {
    # where the legaliser still finds no place, every cell may move
    puts "eco: $message, legalised again with every cell free"
    detailed_placement
  }

  # nets on a new, resized or moved cell lose their wires and are routed again
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  source $::env(FLOW_DIR)/global_route.tcl
  global_route -start_incremental
  dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $dirty] nets routed again"

  # a pin that loses its access point stops the router (DRT-1231), on nets that were not touched
  # too: that pin's net loses its wires as well and the route is run again. The error that the
  # router returns holds only the message's number, so the pin is read from its log, which is
  # copied into a string while the router runs
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || $pins eq ""} {
      error $message
    }
    global_route -start_incremental
    foreach {line pin_name} $pins {
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin_name in the router's log"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      puts "eco: [$net getName] routed again for $pin_name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  # the markers that the router leaves are counted for the gate ECO, which routes this layout
  # again in a session of its own and stops on any marker left after it (flow/route_markers.tcl).
  # Rerouting them in this session did not help on final-6: the router came back to the same 98
  # markers after a rip-up of their 55 nets on incremental guides, and its retry after DRT-1231
  # ended with the same 98 on guides of a whole global route, while the gate ECO's router cleared
  # them
  source $::env(FLOW_DIR)/route_markers.tcl
  lassign [route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt] markers marker_nets
  puts "eco: $markers route markers left, on [llength $marker_nets] signal nets"
} else {
  set markers 0
}
set marker_file [open $::env(RESULTS_DIR)/eco_route_markers.txt w]
puts $marker_file $markers
close $marker_file
filler_placement $::env(FILL_CELLS)

global_connect
check_placement
report_state "written"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
