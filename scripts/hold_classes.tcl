# usage: openroad -threads 2 -no_init -exit scripts/hold_classes.tcl
# (RESULTS_DIR and OUTPUT_DIR default to the base variant's results and build/analysis)
set project [file dirname [file dirname [file normalize [info script]]]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$project/build/flow/results/asap7/reghin_tcf/base"}]
set output [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "$project/build/analysis"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
file mkdir $output

# hold buffers are the cells that repair_timing names hold<N>, so the tree stage's buffers are
# those already in 4_cts.odb and the rest come from the repair after global routing
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $results/4_cts.odb
set tree_buffers [dict create]
foreach inst [[[$tree_db getChip] getBlock] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set tree_buffers [$inst getName] 1
  }
}
odb::dbDatabase_destroy $tree_db

# fast corner libraries, as the flow reads them
define_corners fast
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty -corner fast $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram7_64x28.lib
read_db $results/6_final.odb
source $platform/setRC.tcl

# func constraints give every register its own clock, while in shift mode scan_clk clocks them all
set ::clock_tree_built 1
read_sdc $project/constraints/reghin_tcf_func.sdc

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

# clock domain of a register pin or port
set domain_cache [dict create]
proc domain_of {pin} {
  global domain_cache
  if {[get_property $pin is_port]} {
    regexp {^(ing|enc|pt_in|pt_out|cfg|scan_in|scan_out|[a-z_]+)} [get_full_name $pin] -> group
    return "$group port"
  }
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  if {[dict exists $domain_cache $inst_name]} {
    return [dict get $domain_cache $inst_name]
  }
  set domain none
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $candidate is_clock]} {
      set clocks [get_property $candidate clocks]
      if {[llength $clocks] > 0} {
        set domain [join [lsort [lmap clock $clocks {get_name $clock}]] +]
        break
      }
    }
  }
  dict set domain_cache $inst_name $domain
  return $domain
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set leaf [lindex [split $name /] end]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {$leaf eq "SI"} {
    return scan_in
  }
  if {$leaf eq "D"} {
    return data
  }
  return other
}

set counts [dict create]
set pairs [dict create]
set stages [dict create]
set examples [dict create]
set other_kinds [dict create]
set checked 0
foreach inst $hold_buffers {
  set name [$inst getName]
  set starts [get_fanin -to [get_pins $name/A] -flat -startpoints_only]
  set ends [get_fanout -from [get_pins $name/Y] -flat -endpoints_only]

  set start_domains [lsort -unique [lmap pin $starts {domain_of $pin}]]
  set end_domains [lsort -unique [lmap pin $ends {domain_of $pin}]]
  set end_kinds [lsort -unique [lmap pin $ends {pin_kind $pin}]]
  set start_ports [lsearch -all -inline -not [lmap pin $starts {get_property $pin is_port}] 0]

  # class by the pins at both ends of the path through the buffer
  if {[llength $start_ports] > 0 || "port" in $end_kinds} {
    if {[lsearch -glob [concat $start_domains $end_domains] "scan_* port"] >= 0} {
      set class "scan port"
    } else {
      set class "functional port"
    }
  } elseif {$end_kinds eq "scan_in"} {
    if {[llength [lsort -unique [concat $start_domains $end_domains]]] == 1} {
      set class "scan-in hop"
    } else {
      set class "shift between domains"
    }
  } elseif {"scan_in" ni $end_kinds && [llength $end_kinds] > 0 && [lsearch -not -exact $end_kinds other] >= 0} {
    if {[llength [lsort -unique [concat $start_domains $end_domains]]] == 1} {
      set class "register to register"
    } else {
      set class "shift between domains"
    }
  } elseif {"scan_in" in $end_kinds && [llength $end_kinds] > 1} {
    # a flop output that feeds both the next scan flop and functional loads, before the split
    set class "scan-in hop and functional"
  } else {
    set class other
  }
  if {$class eq "register to register" && "sram" in $end_kinds} {
    set class "register to SRAM"
  }

  if {$class eq "other"} {
    dict incr other_kinds [join $end_kinds +]
    if {![dict exists $examples "other [join $end_kinds +]"]} {
      dict set examples "other [join $end_kinds +]" "$name: [get_full_name [lindex $starts 0]] -> [join [lmap pin [lrange $ends 0 2] {get_full_name $pin}]]"
    }
  }

  set stage [expr {[dict exists $tree_buffers $name] ? "tree" : "global route"}]
  dict incr counts $class
  dict incr stages "$class,$stage"
  dict incr pairs "$class,[join $start_domains /] -> [join $end_domains /]"
  if {![dict exists $examples $class]} {
    dict set examples $class "$name: [get_full_name [lindex $starts 0]] -> [get_full_name [lindex $ends 0]]"
  }
  incr checked
}

set out [open $output/hold_classes.txt w]
puts $out "hold buffers of 6_final.odb (instances named hold<N>): [llength $hold_buffers], classified $checked"
puts $out "[dict size $tree_buffers] of them were already in 4_cts.odb\n"
puts $out [format "%-28s %7s %7s %7s" class count tree groute]
set classes {"scan-in hop" "scan-in hop and functional" "shift between domains" "scan port" "functional port"
  "register to register" "register to SRAM" other}
foreach class $classes {
  if {![dict exists $counts $class]} {
    dict set counts $class 0
  }
  set tree [expr {[dict exists $stages "$class,tree"] ? [dict get $stages "$class,tree"] : 0}]
  set late [expr {[dict exists $stages "$class,global route"] ? [dict get $stages "$class,global route"] : 0}]
  puts $out [format "%-28s %7d %7d %7d" $class [dict get $counts $class] $tree $late]
}
puts $out "\nby class and domain pair (launch -> capture, functional clocks)"
foreach key [lsort [dict keys $pairs]] {
  lassign [split $key ,] class pair
  puts $out [format "%-28s %-36s %7d" $class $pair [dict get $pairs $key]]
}
if {[dict size $other_kinds] > 0} {
  puts $out "\nother, by the kinds of pin at the path ends"
  dict for {kinds count} $other_kinds {
    puts $out [format "%-40s %7d" $kinds $count]
  }
}
puts $out "\nexamples"
dict for {class example} $examples {
  puts $out [format "%-28s %s" $class $example]
}
close $out
set summary [open $output/hold_classes.txt]
puts [read $summary]
close $summary
