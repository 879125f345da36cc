# Changes on the routed database, from an ECO script named by ECO_SCRIPT

source flow/setup.tcl

source $::env(ECO_SCRIPT)

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_placement

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
