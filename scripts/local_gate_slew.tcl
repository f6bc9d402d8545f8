# register clock pin slew behind the local clock gates at TT, the corner at which sign-off holds
# every register clock pin to 60 ps, on a stage database: the extraction where the stage has one,
# else the placement's estimate. A report, not a check: sign-off's clock check is the judge.
#   RESULTS_DIR=<results> STAGE=4_cts openroad -exit scripts/local_gate_slew.tcl
set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/reghin_tcf_func.sdc
source $platform/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set source "parasitics from $stage.spef"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
source $::env(FLOW_DIR)/local_gates.tcl

set limit 60.0
set rows {}
set pins 0
set over 0
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_local_gate $inst]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  set worst 0.0
  foreach iterm [gate_sinks $inst] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    incr pins
    if {$slew > $limit} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [llength [gate_sinks $inst]] $worst]
}
if {[llength $rows] == 0} {
  error "local gate slew: no local gate in $stage"
}
puts "local gate slew at TT on $stage, $source"
puts [format "local gates: %d (%s)" [llength $rows] [join [lmap {k v} $masters {format "%s %d" $k $v}] ", "]]
puts [format "register clock pins behind them: %d, over %.0f ps: %d" $pins $limit $over]
puts "worst ten:"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
  puts [format "  %-64s %-24s %3d registers %6.1f ps" {*}$row]
}
