# stand-alone constraints of one mode at one corner, written by the timer from the routed layout
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# a port delay given against a reference register is written as a plain number against the
# clock's edge at the port: the budget plus the clock's mean arrival at its registers at this
# corner for an input, the budget less that arrival for an output
set mean_arrival [dict create]
proc plain_delay {command sign arguments} {
  global mean_arrival
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return [$command {*}$arguments]
  }
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {![dict exists $mean_arrival $clock]} {
    dict set mean_arrival $clock [mean_clock_arrival $clock]
  }
  set delay_index [lsearch -regexp $arguments {^-?[0-9.]+$}]
  set delay [expr {[lindex $arguments $delay_index] + $sign * [dict get $mean_arrival $clock]}]
  return [$command {*}[lreplace $arguments $delay_index $delay_index [format %.1f $delay]]]
}
rename set_input_delay layout_set_input_delay
proc set_input_delay {args} { plain_delay layout_set_input_delay 1 $args }
rename set_output_delay layout_set_output_delay
proc set_output_delay {args} { plain_delay layout_set_output_delay -1 $args }

read_sdc $::env(PROJECT_DIR)/constraints/reghin_tcf_$::env(VIEW_MODE).sdc
dict for {clock time} $mean_arrival {
  puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner $time]
}
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
