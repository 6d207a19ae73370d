# Global route of a placed level, for its congestion before the clock tree
read_db $::env(LAYOUT_DB)

# The layers come with the database; the adjustment is the platform's.
set_global_routing_layer_adjustment * 0.25
global_route -congestion_iterations 30 -congestion_report_file $::env(LAYOUT_CONGESTION) -allow_congestion -verbose
