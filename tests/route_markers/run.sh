#!/usr/bin/env bash
# the route marker reader of the ECO stages (flow/route_markers.tcl) on three router reports:
# two markers, none, and a report with a line of another form, which must stop it
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
tclsh <<TCL
source $here/../../flow/route_markers.tcl
proc expect {what got want} {
  if {\$got ne \$want} { puts "route markers: \$what: got {\$got}, want {\$want}"; exit 1 }
}
lassign [route_markers $here/two_markers.rpt] count nets
expect "two markers, count" \$count 2
expect "two markers, nets" [lsort \$nets] [lsort {{clknet_leaf_39_u_port1.g_profile\\[0\\].u_header_fifo.g_entry\\[0\\].u_gate.clk_regs} net17682 _003969_ net14398}]
lassign [route_markers $here/no_markers.rpt] count nets
expect "no markers, count" \$count 0
if {![catch {route_markers $here/unparsed.rpt} message]} { puts "route markers: unparsed report read as \$count"; exit 1 }
expect "unparsed report" [string match "route markers: unparsed line*" \$message] 1
if {![catch {route_markers $here/missing.rpt} message]} { puts "route markers: missing report read"; exit 1 }
puts "route markers: 4 of 4 cases as expected"
TCL
