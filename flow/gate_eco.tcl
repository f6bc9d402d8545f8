# gate ECO, second session: the plan of flow/gate_eco_plan.tcl on the ECO stage's routed database.
# Sized gates keep their place; a split gate gets a copy beside its second group of registers,
# on the same clock net, enable and test enable. Only the changed cells move, their nets are
# routed again, and hold and setup are repaired with the ECO stage's margins where the earlier
# register clocks need it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
read_sdc $base/6_1_fill.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc report_state {when} {
  puts "gate eco: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -digits 1
  report_checks -path_delay max -digits 1
}
report_state "routed database as read"

proc resize_gate {name master} {
  replace_cell [get_cells $name] $master
}

source $::env(FLOW_DIR)/local_gates.tcl

# where the plan changes no gate and the ECO stage left no route marker, its layout is written on
# as it stands; with markers, the layout is routed again below with no gate changed
set plan_file [open $::env(RESULTS_DIR)/gate_eco_plan.tcl]
set changes [llength [regexp -all -inline -line {^(resize_gate|split_gate) } [read $plan_file]]]
close $plan_file
set marker_file [open $::env(ECO_BASE_DIR)/eco_route_markers.txt]
set eco_markers [string trim [read $marker_file]]
close $marker_file
if {![string is integer -strict $eco_markers]} {
  error "gate eco: unreadable marker count of the ECO stage: $eco_markers"
}
if {$changes == 0 && $eco_markers == 0} {
  puts "gate eco: no local gate to change; the ECO stage's layout is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
puts "gate eco: $changes gate changes, $eco_markers route markers left by the ECO stage"
source $::env(RESULTS_DIR)/gate_eco_plan.tcl
global_connect

# new and changed nets are timed on their global route, the rest on the extraction
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
source $::env(FLOW_DIR)/global_route.tcl
global_route
est::set_parasitics_src detailed_routing
report_state "gates changed, before repair"
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap" -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_state "after repair, before placement"

# only new and changed cells move; fill comes out first, since a locked filler stays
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
puts "gate eco: [llength $changed] new or resized cells"
set legal [expr {![catch detailed_placement message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {!$legal} {
  puts "gate eco: $message, legalised again with every cell free"
  detailed_placement
}

# nets on a new, resized or moved cell, and nets whose pins changed, lose their wires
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
global_route -start_incremental
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "gate eco: [dict size $dirty] nets routed again"

# a router stopped by a pin without an access point (DRT-1231) leaves the database without wires,
# so the next attempt routes every net; the pin is read from the router's log
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/gate_eco_route_drc.rpt -droute_end_iter 30 -verbose 1} message]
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
    set split_at [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
      error "gate eco: no instance for the pin $pin_name in the router's log"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
    puts "gate eco: [$net getName] routed again for $pin_name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
source $::env(FLOW_DIR)/route_markers.tcl
route_until_clean {gate eco} $::env(REPORTS_DIR)/gate_eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)

global_connect
check_placement
report_state "written"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
