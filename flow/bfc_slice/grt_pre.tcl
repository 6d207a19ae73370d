# Routing resources
# The spine carries every west-to-east wire on M2, M4 and M6, and the cut
# beside the sensor needs nearly all of their tracks (runs/slice-route-2), so
# the global router keeps only a small reserve on every layer.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# the router's settings for the repairs after global routing
source [file join [file dirname [file normalize [info script]]] router_settings.tcl]
