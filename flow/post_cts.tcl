# port budgets count from the clock arrival once the tree exists, so the constraints are read
# again before repair; the flow's own SDC leaves scan_en free, so shift paths get hold repair too
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/reghin_tcf_flow.sdc
estimate_parasitics -placement

# shift-mode balance: scan_clk reaches the line_clk and reg_clk trees through the scan leg (B1)
# of their root multiplexers, and that leg is delayed until each domain's mean insertion under
# scan_clk meets core_clk's. functional insertion stays as it is. OpenSTA passes no edge through
# a clock gate whose SE is held, so each tree's share below its multiplexer is measured in
# functional mode and the multiplexer's output in shift mode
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports scan_en]
foreach clock {core_clk line_clk reg_clk} {
  set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_clock"]
  set below($clock) [expr {[mean_arrival $pins] - [get_property [mux_output $clock] arrival_max_rise]}]
}
set_case_analysis 1 [get_ports scan_en]
proc shift_mean {clock} {
  global below
  return [expr {[get_property [mux_output $clock] arrival_max_rise] + $below($clock)}]
}

# the estimate puts the core_clk trunk's wide M6 and M7 wires on M5, so it reads core_clk about
# 40 ps late against the routed tree; the target lies halfway
set target [expr {[shift_mean core_clk] - 20.0}]
foreach clock {line_clk reg_clk} mux {u_line_clock_mux.u_mux u_reg_clock_mux.u_mux} {
  set start [shift_mean $clock]
  set box [[$block findInst $mux] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set stages 0
  while {[shift_mean $clock] < $target - 8.0 && $stages < 24} {
    set cell [expr {$target - [shift_mean $clock] > 30.0 ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/B1] -location $location \
      -buffer_name ${clock}_scan_delay -net_name ${clock}_scan_delay]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr stages
  }
  puts [format "shift mode: %s mean insertion %.1f ps, %.1f ps after %d delay buffers, target %.1f ps" \
    $clock $start [shift_mean $clock] $stages $target]
}
unset_case_analysis [get_ports scan_en]

repair_timing_helper
detailed_placement
global_connect
