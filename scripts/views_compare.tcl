# the Liberty model of one corner timed as a chip would time it, against the plain port delays of
# the hand-off constraints, beside the sign-off slacks of the same ports
source [file join [file dirname [info script]] views_corner.tcl]
read_liberty $::env(VIEW_LIBERTY)

# a chip top that holds the block alone, with the block's ports
set handle [open $::env(VIEW_NETLIST)]
set header [read $handle 50000]
close $handle
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\w+);$} $header] {
  lappend ports $name
  lappend declarations " $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set handle [open $::env(VIEW_WRAPPER) w]
puts $handle "module chip ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle " reghin_tcf u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $::env(VIEW_WRAPPER)
link_design chip

# clocks, port delays, drivers, loads and the global derates of the hand-off constraints
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_driving_cell|set_load) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
  }
}
close $handle

# worst slack of each named port by the model, and by sign-off (its timing facts of the same corner)
proc signoff_slack {facts port side} {
  set worst ""
  foreach row $facts {
    lassign $row kind path_delay check flag slack endpoint startpoint
    if {$kind ne "slack" || $path_delay ne $side || ($startpoint ne $port && $endpoint ne $port)} {
      continue
    }
    set slack [expr {$slack * 1000.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set handle [open $::env(VIEW_SIGNOFF_FACTS)]
set facts [lmap row [split [read $handle] \n] {split $row \t}]
close $handle

puts [format "%-16s %-6s %10s %10s %10s" port check model sign-off difference]
foreach name $::env(VIEW_PORTS) {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set path [find_timing_paths -path_delay $side $direction $port]
    set model [get_property $path slack]
    set reference [signoff_slack $facts $name $side]
    if {$reference eq ""} {
      puts [format "%-16s %-6s %10.1f %10s" $name $check $model "none"]
    } else {
      puts [format "%-16s %-6s %10.1f %10.1f %10.1f" $name $check $model $reference [expr {$model - $reference}]]
    }
  }
}
