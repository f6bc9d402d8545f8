export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# ECO on the routed database: hold margin on extracted parasitics, above the 8 ps uncertainty
export ECO_HOLD_MARGIN = 5
