# gate ECO, first session: which local clock gates to size up or to split, judged at TT
#
# sign-off holds every register clock pin to 60 ps of slew at TT. The tree stage sizes and splits
# the local gates on the placement's estimate (flow/post_cts.tcl); this session reads the ECO stage's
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
source $::env(FLOW_DIR)/local_gates.tcl
set block [ord::get_db_block]

set plan [open $::env(RESULTS_DIR)/gate_eco_plan.tcl w]
puts $plan "# written by flow/gate_eco_plan.tcl: local gates to size up or to split, target $target ps at TT"
set counts [dict create kept 0 sized 0 split 0]
set worst_before 0.0
foreach inst [$block getInsts] {
  if {![is_local_gate $inst]} {
    continue
  }
  set name [$inst getName]
  set start [gate_worst_slew $inst]
  if {$start > $worst_before} {
    set worst_before $start
  }
  if {$start <= $target} {
    dict incr counts kept
    continue
  }
  set chosen [size_for_target $inst $target]
  if {$chosen ne ""} {
    puts $plan [list resize_gate $name $chosen]
    puts [format "gate eco: %-64s %6.1f ps, %s" $name $start $chosen]
    dict incr counts sized
  } else {
    lassign [split_plan $inst] moved x y
    puts $plan [list split_gate $name [lindex $::local_gate_sizes end] $x $y $moved]
    puts [format "gate eco: %-64s %6.1f ps; %d of %d registers to a copy of the gate" \
      $name $start [llength $moved] [llength [gate_sinks $inst]]]
    dict incr counts split
  }
}
close $plan
puts [format "gate eco: worst local gate register clock slew %.1f ps at TT; %d gates kept, %d sized up, %d split" \
  $worst_before [dict get $counts kept] [dict get $counts sized] [dict get $counts split]]
