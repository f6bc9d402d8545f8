# usage: openroad -no_init -exit scripts/correlation.tcl
# (RESULTS_DIR and OUTPUT_DIR default to the base variant's results and build/analysis)
# Each database and corner is timed in its own openroad session with a single corner, so that a
# pin's arrival property belongs to that corner. The sessions run two at a time on one thread each.
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$project/build/flow/results/asap7/reghin_tcf/base"}]
set output [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "$project/build/analysis"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set endpoint_count 200

proc run_sessions {phase} {
  global script output
  set commands {}
  foreach corner {slow fast} {
    lappend commands "CORRELATION_PHASE=$phase CORRELATION_CORNER=$corner openroad -threads 1 -no_init -exit $script > $output/correlation_${phase}_$corner.log 2>&1 &"
  }
  exec sh -c "[join $commands { }] wait"
}

if {![info exists ::env(CORRELATION_PHASE)]} {
  file mkdir $output
  run_sessions extracted
  run_sessions estimate
  foreach corner {slow fast} {
    set summary [open $output/correlation_$corner.txt]
    puts [read $summary]
    close $summary
  }
  exit
}

set phase $::env(CORRELATION_PHASE)
set corner $::env(CORRELATION_CORNER)

# libraries of one corner, as the flow reads them
set corner_tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SEQ_${vt}_${corner_tag}_nldm_220123.lib SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib

# parasitics before the constraints, because the port budgets are taken from the mean clock arrival
if {$phase eq "extracted"} {
  read_db $results/6_final.odb
  source $platform/setRC.tcl
  read_spef -corner $corner $results/6_final.spef
} else {
  read_db $results/5_1_grt.odb
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $project/constraints/reghin_tcf_func.sdc

if {$corner eq "slow"} {
  set delay max
  set early_late max
  set capture_side min
} else {
  set delay min
  set early_late min
  set capture_side max
}

proc clock_pin_of {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

proc pin_arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || [string match *INF* $value]} {
    return 0.0
  }
  return $value
}

# slack and point arrivals of a path, taken before any pin query, because a pin's arrival
# property can update the search and free the path ends
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [list [get_property $path_end slack] $points]
}

# launch and capture clock arrival, cell and wire delay (clock to output counted as cell)
proc path_record {slack points} {
  global early_late capture_side
  set start_pin [lindex $points 0 0]
  set end_pin [lindex $points end 0]
  set launch 0.0
  if {![get_property $start_pin is_port]} {
    set clock_pin [clock_pin_of $start_pin]
    if {$clock_pin ne ""} {
      set launch [pin_arrival $clock_pin $early_late]
    }
  }
  set capture 0.0
  if {![get_property $end_pin is_port]} {
    set capture_pin [clock_pin_of $end_pin]
    if {$capture_pin ne ""} {
      set capture [pin_arrival $capture_pin $capture_side]
    }
  }
  set previous [lindex $points 0 1]
  set cell [expr {$previous - $launch}]
  set wire 0.0
  set instances {}
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $arrival - $previous}]
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  foreach point $points {
    set pin [lindex $point 0]
    if {![get_property $pin is_port]} {
      lappend instances [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return [list [get_full_name $end_pin] $slack $launch $capture $cell $wire \
    [get_full_name $start_pin] [lsort -unique $instances]]
}

set table $output/correlation_extracted_$corner.tcl

if {$phase eq "extracted"} {

  # worst endpoints on the extracted layout
  if {$corner eq "slow"} {
    set path_ends [find_timing_paths -path_delay max -corner $corner -path_group core_clk \
      -group_path_count $endpoint_count -endpoint_path_count 1]
  } else {
    set path_ends [find_timing_paths -path_delay min -corner $corner \
      -group_path_count $endpoint_count -endpoint_path_count 1]
  }
  set raw {}
  foreach path_end $path_ends {
    lappend raw [path_points $path_end]
  }
  set raw [lrange [lsort -real -index 0 $raw] 0 [expr {$endpoint_count - 1}]]
  set records {}
  foreach entry $raw {
    lappend records [path_record {*}$entry]
  }
  set records [lrange [lsort -real -index 1 $records] 0 [expr {$endpoint_count - 1}]]
  set out [open $table w]
  puts $out [list set records $records]

  # masters and locations after detailed routing, fill cells left out
  set placement {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      continue
    }
    lappend placement [$inst getName] [list $master {*}[$inst getLocation]]
  }
  puts $out [list set final_placement $placement]
  close $out
  puts "correlation: [llength $records] endpoints written to $table"
  exit
}

# estimate on the global route, endpoint by endpoint
source $table
set final_placement [dict create {*}$final_placement]
set block [ord::get_db_block]

set moved_count 0
set resized_count 0
set kept_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $final_placement $name]} {
    continue
  }
  incr kept_count
  lassign [dict get $final_placement $name] final_master x y
  if {$final_master ne $master} {
    incr resized_count
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved_count
  }
}
set new_count [expr {[dict size $final_placement] - $kept_count}]

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $output/correlation_$corner.txt w]
set check [dict get {slow setup fast hold} $corner]
puts $out "$check at $corner: estimate on 5_1_grt.odb (global route parasitics) against 6_final.odb with 6_final.spef"
puts $out "func constraints; [llength $records] worst endpoints of the extracted layout[expr {$corner eq {slow} ? { in core_clk} : {}}]"
puts $out "differences are estimate minus extracted, in ps; a positive slack difference means the estimate is optimistic\n"
puts $out [format "%-62s %8s %8s %7s %7s %7s %7s %7s %5s" endpoint extracted estimate delta launch capture cell wire moved]

set deltas {}
set failing_deltas {}
set launch_deltas {}
set capture_deltas {}
set cell_deltas {}
set wire_deltas {}
set rest_deltas {}
set changed_on_paths 0
set paths_with_change 0
set path_instances 0
foreach record $records {
  lassign $record endpoint final_slack final_launch final_capture final_cell final_wire final_start final_instances
  set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $out [format "%-62s %8.1f %8s" $endpoint $final_slack unmatched]
    continue
  }
  lassign [path_record {*}[path_points $path_end]] - slack launch capture cell wire start instances
  set delta [expr {$slack - $final_slack}]

  # slack contributions: setup slack falls with arrival, hold slack rises with it
  set sign [expr {$corner eq "slow" ? -1.0 : 1.0}]
  set launch_delta [expr {$sign * ($launch - $final_launch)}]
  set capture_delta [expr {-$sign * ($capture - $final_capture)}]
  set cell_delta [expr {$sign * ($cell - $final_cell)}]
  set wire_delta [expr {$sign * ($wire - $final_wire)}]
  set rest_delta [expr {$delta - $launch_delta - $capture_delta - $cell_delta - $wire_delta}]

  # cells of either path that differ between the two databases
  set changed 0
  foreach name [lsort -unique [concat $instances $final_instances]] {
    incr path_instances
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $final_placement $name]} {
      incr changed
      continue
    }
    lassign [dict get $final_placement $name] final_master x y
    if {$final_master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
      incr changed
    }
  }
  incr changed_on_paths $changed
  if {$changed > 0} {
    incr paths_with_change
  }
  lappend deltas $delta
  if {$final_slack < 0} {
    lappend failing_deltas $delta
  }
  lappend launch_deltas $launch_delta
  lappend capture_deltas $capture_delta
  lappend cell_deltas $cell_delta
  lappend wire_deltas $wire_delta
  lappend rest_deltas $rest_delta
  puts $out [format "%-62s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5d" $endpoint $final_slack $slack $delta \
    $launch_delta $capture_delta $cell_delta $wire_delta $changed]
}

puts $out "\nslack difference (estimate - extracted) over [llength $deltas] endpoints"
puts $out [format "  mean %.1f  median %.1f  90th percentile %.1f  largest %.1f  smallest %.1f" \
  [mean $deltas] [quantile $deltas 0.5] [quantile $deltas 0.9] [tcl::mathfunc::max {*}$deltas] [tcl::mathfunc::min {*}$deltas]]
foreach limit {5 10 20 30} {
  set count 0
  foreach delta $deltas {
    if {$delta > $limit} {
      incr count
    }
  }
  puts $out [format "  estimate optimistic by more than %d ps: %d endpoints" $limit $count]
}
if {[llength $failing_deltas] > 0} {
  puts $out [format "  on the %d endpoints that fail on the extracted layout: mean %.1f  smallest %.1f  largest %.1f" \
    [llength $failing_deltas] [mean $failing_deltas] [tcl::mathfunc::min {*}$failing_deltas] [tcl::mathfunc::max {*}$failing_deltas]]
}
puts $out "mean contribution to the slack difference"
foreach label {launch capture cell wire rest} values [list $launch_deltas $capture_deltas $cell_deltas $wire_deltas $rest_deltas] {
  puts $out [format "  %-8s %7.1f  (90th percentile %.1f)" $label [mean $values] [quantile $values 0.9]]
}
puts $out "  (launch: later launch clock, capture: earlier capture clock for setup or later for hold,"
puts $out "   rest: library check time and clock reconvergence pessimism)"
puts $out "\ncells of the compared paths: $path_instances, of which $changed_on_paths differ in master or location"
puts $out "between 5_1_grt.odb and 6_final.odb ($paths_with_change of [llength $deltas] endpoints touched)"
puts $out "whole design: $kept_count cells in both, $resized_count with another master, $moved_count moved, $new_count only in 6_final.odb"

# endpoints that a repair margin would reach on the estimate
foreach margin {10 20 30 45} {
  if {$corner eq "slow"} {
    set reached [find_timing_paths -path_delay max -corner $corner -path_group core_clk -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set reached [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  puts $out [format "endpoints under %d ps on the estimate: %d" $margin [llength $reached]]
}
close $out
puts "correlation: $output/correlation_$corner.txt"
