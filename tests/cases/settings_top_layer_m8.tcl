# Layout settings with signal routing up to M8, which the floorplan check must refuse
source flow/settings.tcl
set max_routing_layer M8
