# fixed outline: 52% of the frozen RTL's synthesized area, aspect 1.149, 2 um margin
export DIE_AREA = 0 0 160.034 183.439
export CORE_AREA = 2.052 2.16 158.004 181.17
export MAX_ROUTING_LAYER = M7

# pins, scan flops, macros, fences and the power grid
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# rows end 1 um from every macro
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# pass-through stages fenced beside their pins
export PASS_IN_CELLS = u_passthrough.south_stage*
export PASS_OUT_CELLS = u_passthrough.pt_out*
