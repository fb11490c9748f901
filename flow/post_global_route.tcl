# End of global routing: the DEF of the repaired placement
write_def $::env(RESULTS_DIR)/5_1_grt.def
