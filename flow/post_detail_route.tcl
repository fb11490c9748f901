# End of detailed routing: the routed DEF
write_def $::env(RESULTS_DIR)/5_2_route.def
