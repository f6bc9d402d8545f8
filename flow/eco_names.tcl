# the post-CTS hook gave each scan-leg delay buffer and its output net one name, and a netlist may
# not give a wire and an instance the same name, so such nets are renamed and the netlist and
# parasitics written again
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}

# a port's net carries the port's name, or the netlist joins the port to another net of that
# name: the scan port buffers of the stitching left each scan_in port on a net of the buffer's
# name and the name scan_in[N] on the buffer's output
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_internal
  }
  $net rename $name
  incr renamed
}
puts "eco names: $renamed nets renamed"

write_db $results/6_final.odb
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
write_def $results/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
