# abstract of the routed block: outline, pins, and every layer that the block uses blocked whole
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
