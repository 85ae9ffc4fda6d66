# Congestion estimate by a trial global route

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

load_checkpoint 6_placed
set_routing_layers -signal $signal_layers

# Crowding Metal2 slows detailed routing most, so its capacity is cut furthest.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
