# Global route, antenna repair and timing on the routes

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint 7_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# The kit's own tracks miss the cells' pins. Routing needs those of the floorplan, on the site
# width in x and the pin grid in y.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
        error "global_route: no tracks on $layer"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[lindex $xs 1] - [lindex $xs 0] != round(0.48 * $dbu)
            || [lindex $ys 1] - [lindex $ys 0] != round(0.42 * $dbu)} {
        error "global_route: tracks on $layer are not on the 0.48 x 0.42 um grid"
    }
}

# Crowding Metal2 slows detailed routing most, so its capacity is cut furthest.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set route_options {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
    lappend route_options -allow_congestion
}
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose {*}$route_options

# antennas, while the routes can still change
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Slew on the routes, then timing repair only where it misses or hold runs short of its margin.
# The slew repair can cost setup on its own (0.4 ns once, by small cells on wide fanouts), so
# setup is judged after it.
estimate_parasitics -global_routing
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]
global_route -start_incremental
repair_design -slew_margin $slew_margin
estimate_parasitics -global_routing
set setup_sized [worst_slack slow max]
if {$setup_sized < 0} {
    repair_timing -setup -setup_margin 0
}
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
if {[worst_slack fast min] < $route_hold_margin || [worst_slack slow min] < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement
global_route -end_incremental {*}$route_options
estimate_parasitics -global_routing

set antenna_count [check_antennas -report_file $build_dir/grt_antenna.rpt]

set figures [write_figures global_route $build_dir/grt_figures.rpt]
set report [open $build_dir/grt.rpt w]
puts $report "Global route of $top, timing on estimated parasitics of the routes"
puts $report ""
puts $report [format "%-30s %s" "setup slack before repair" $setup_before]
puts $report [format "%-30s %s" "hold slack before repair" $hold_before]
puts $report [format "%-30s %s" "setup slack after slew repair" $setup_sized]
puts $report [format "%-30s %s" "antenna violations" $antenna_count]
foreach {name value} $figures {
    puts $report [format "%-30s %s" $name $value]
}
close $report
report_checks -path_delay max -scene slow -group_path_count 5 -format end >> $build_dir/grt.rpt
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/grt.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/grt.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/grt.rpt

save_checkpoint 8_grt
