# After the first global placement (or, for a block that sets
# SCAN_STITCH_AFTER = global_place, the final one): scan chains by location.
# Stitched after the final placement, the chains reach ports that the flow
# has already buffered, so each scan output gets a buffer of its own.
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains
if {[env_var_equals SCAN_PORT_BUFFERS 1]} {
  scan_buffer_outputs BUFx4_ASAP7_75t_L
}
