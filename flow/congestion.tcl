# Congestion estimate by a trial global route

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

load_checkpoint 6_placed
set_routing_layers -signal $signal_layers

# Crowding Metal2 slows detailed routing most, so its capacity is cut furthest.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The streets keep more of Metal2, where the level says so.
if {$street_metal2_adjustment ne ""} {
    foreach region [dict values [street_regions]] {
        set_global_routing_region_adjustment $region -layer Metal2 -adjustment $street_metal2_adjustment
    }
}

# Routes that skirt an SRAM through the die margin overflowed the few tracks there. Where the
# level says so, the margins beside the SRAMs take no vertical routes.
if {$margins_closed} {
    foreach region [margin_regions] {
        foreach layer {Metal2 Metal4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt -verbose
