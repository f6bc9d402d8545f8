# the flow reads a copy of this file from its results folder, so the
# constraints are sourced from their own folder, where their parts lie
source $::env(PROJECT_DIR)/constraints/reghin_tcf_func.sdc

# repair target of the flow only: no net wider than a cluster of 24 loads
set_max_fanout 24 [current_design]
