# Congestion table of a placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Route the design again as the flow does, since a DEF keeps no global routes.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion

# Write the usage of each routing cell. The heat map is filled only in a session with the GUI, so this script
# runs with -gui and ends with exit.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_TABLE)
exit
