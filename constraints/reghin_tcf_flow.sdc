set sdc_dir [file dirname [info script]]

source [file join $sdc_dir core_clk.sdc]
source [file join $sdc_dir line_clk.sdc]
source [file join $sdc_dir reg_clk.sdc]
source [file join $sdc_dir scan_clk.sdc]

# the flow leaves scan_en free, so that one session repairs both modes and the scan paths get
# their hold buffers, and scan_clk then shares every clock root with a functional clock through
# a multiplexer that passes only one of them
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk line_clk reg_clk}]

# scan_en changes only while all four clocks are stopped, so it has no timed path
set_false_path -from [get_ports scan_en]

source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir variation.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
source [file join $sdc_dir ingress.sdc]
source [file join $sdc_dir encoder.sdc]
source [file join $sdc_dir passthrough.sdc]
source [file join $sdc_dir register_port.sdc]
source [file join $sdc_dir scan_ports.sdc]

set scan_shift_clock [at_mean_arrival scan_clk]

set_input_delay {*}$scan_shift_clock -max 5000 -add_delay [get_ports scan_in*]
set_input_delay {*}$scan_shift_clock -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan_shift_clock -max 5000 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan_shift_clock -min 0 -add_delay [get_ports scan_out*]

# while shifting, every other data port is timed against scan_clk as well, with the shift-mode
# budgets of the sign-off constraints, so that repair sees the shift-mode hold of the data inputs
set shift_data_inputs [get_ports {ing* enc* pt_* cfg_*} -filter "direction == input"]
set shift_data_outputs [get_ports {ing* enc* pt_* cfg_*} -filter "direction == output"]
set_input_delay {*}$scan_shift_clock -max 5000 -add_delay $shift_data_inputs
set_input_delay {*}$scan_shift_clock -min 0 -add_delay $shift_data_inputs
set_output_delay {*}$scan_shift_clock -max 5000 -add_delay $shift_data_outputs
set_output_delay {*}$scan_shift_clock -min 0 -add_delay $shift_data_outputs

source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossings.sdc]

# repair target of the flow only
set_max_fanout 24 [current_design]
