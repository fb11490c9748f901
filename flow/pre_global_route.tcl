# Before global routing: the repair settings of the tool, and every
# legalization after a repair keeps the fence's drivers in the fence
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] region.tcl]
join_region_at_legalization [plan_fence_groups]
source_env_var_if_exists TOOL_REPAIR_TCL

# Over the north SRAMs M6 is the only layer that runs east-west, and nets of
# the builder and the store cross the pairs there, beside the M6 straps. With
# the stock 25% reserve 37 gcell edges over the pin edges were a track short,
# though free tracks remained. Over a macro there are no pins for the reserve
# to serve, so M6 keeps none.
set_global_routing_layer_adjustment M6 0.0
