# Congestion estimate by a trial global route

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 6_placed
set_routing_layers -signal $signal_layers

# Crowding Metal2 slows detailed routing most, so its capacity is cut furthest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
