# timing model of the routed block at one corner, func constraints, extracted parasitics
source [file join [file dirname [info script]] views_corner.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# write_timing_model counts an outside driver on a clock port into every arc, so the model is
# written with ideal port transitions and the chip's own drivers are timed at the chip
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/reghin_tcf_func.sdc

write_timing_model -library_name reghin_tcf_$corner -cell_name reghin_tcf $::env(VIEW_OUTPUT)
