export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# port registers held near their stripes, then chains stitched by location
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hold_ports.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# the wirelength pass after legalization ignores fences and moved a
# pass-through flop out of its band
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# design repair aims 20% inside the Liberty slew and capacitance limits
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
