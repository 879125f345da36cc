# Global and detailed routing, M2 to M7

source flow/setup.tcl

# Routing resources
# M2 and M3 carry the cells' pins and the macros' channel wiring, so they
# give up a quarter of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_placement

write_db $::env(LAYOUT_OUT)
write_def [file rootname $::env(LAYOUT_OUT)].def
