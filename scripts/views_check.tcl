# a fresh timer reads the hand-off netlist, parasitics and constraints of one mode and corner
source [file join [file dirname [info script]] views_corner.tcl]
read_verilog $::env(VIEW_NETLIST)
link_design reghin_tcf
read_spef $::env(VIEW_SPEF)
set failures {}

# every name in the constraints matches an object
set log $::env(VIEW_LOG)
log_begin $log
read_sdc $::env(VIEW_SDC)
log_end
set handle [open $log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $handle]]
close $handle
foreach message $messages {
  lappend failures "constraints: $message"
}

# parasitics, whole, on every net that has a load; the clock tree's dummy loads and the two
# unread address bits drive nothing
log_begin $log
report_parasitic_annotation -report_unannotated
log_end
set handle [open $log]
set annotation [read $handle]
close $handle
# each section lists its drivers one space in, and a partly annotated driver's missing loads deeper
set drivers {}
if {[regexp {Found \d+ unannotated drivers\..*Found \d+ partially unannotated drivers\.} $annotation]} {
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend drivers $name
    }
  }
} else {
  lappend failures "parasitic annotation: report not understood"
}
set unannotated 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  lappend failures "parasitics: $unannotated drivers of loaded nets without parasitics or with part of them"
}

# every endpoint constrained and every register clocked; ports without a delay are listed only
# for the reader, because clocks, resets and scan_en have none by design
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  lappend failures "[lindex $error 0] [lrange $error 1 10]"
}
foreach error [sta::check_timing_cmd 1 1 0 0 0 0 0] {
  puts "note: [lindex $error 0] [lrange $error 1 end]"
}

puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "views check FAILED: [file tail $::env(VIEW_SDC)]"
  exit 1
}
puts "views check passed: [file tail $::env(VIEW_SDC)]"
