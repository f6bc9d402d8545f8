# markers that the detailed router left, read from its report (detailed_route -output_drc): their
# count and the signal nets named in them. A report that is missing or holds a line of another
# form stops the caller, so an unread report never counts as clean.
proc route_markers {report} {
  if {![file readable $report]} {
    error "route markers: no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count 0
  set nets [dict create]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: \S} $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      # split, not list parsing, so that the escaped brackets of the names stay as they are
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    } elseif {![regexp {^bbox = \(} $line]} {
      error "route markers: unparsed line in $report: $line"
    }
  }
  return [list $count [dict keys $nets]]
}

# the gate ECO's route, the last of the layout: where the router leaves markers, the nets named
# in them lose their wires and are routed again on guides of a whole global route, at most twice,
# and markers left after that stop the stage. On final-6 the gate ECO's router ended with none, so
# the rip-up has not run there. In the ECO stage's own session it did not help (flow/eco.tcl).
proc route_until_clean {tag report} {
  set block [ord::get_db_block]
  for {set pass 1} {1} {incr pass} {
    lassign [route_markers $report] count nets
    puts "$tag: $count route markers after routing run $pass, on [llength $nets] signal nets"
    if {$count == 0} {
      return
    }
    if {$pass == 3} {
      error "$tag: $count route markers left after three routing runs"
    }
    set ripped 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "$tag: no net $name for a marker of the router's report"
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    global_route
    puts "$tag: $ripped nets of the markers lose their wires, guides from a whole global route"
    detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
  }
}
