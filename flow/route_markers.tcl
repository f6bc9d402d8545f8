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

# the nets named in the router's markers lose their wires and are routed again, at most twice,
# on guides of a global route of the whole layout as it now stands. A route that started over
# after DRT-1231 can settle with markers in a crowded corner (final-6's ECO stage: 98 from its
# sixth to its 30th pass, on 56 nets, among the stage's new hold buffers). Run again as it stood,
# the router kept all 98 through its first pass; with the 55 nets' wires taken away and their
# guides from an incremental global route, it came back to the same 98. The gate ECO's router,
# whose session had routed the whole layout globally with those buffers in place, cleared them.
# Markers left after the second rip-up stop the stage.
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
