# Detailed route

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint 8_grt
set_propagated_clock [all_clocks]

# The router stops early, with what it has, once this file exists.
set stop_file $build_dir/route.stop
file delete $stop_file

set route_start [clock seconds]
detailed_route -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_stop_file $stop_file -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# antennas that the router left
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/route_drc.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -droute_stop_file $stop_file -verbose 1
}

# Hold on extracted wires, with the margins of global routing. Each round is routed and
# extracted again, and a round that loses is undone.
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
repair_routed_timing -setup_margin 0 -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5]
detailed_route -check_only -output_drc $build_dir/route_drc.rpt
set drc_count [marker_count $build_dir/route_drc.rpt]
set antenna_count [check_antennas -report_file $build_dir/route_antenna.rpt]
set wiring_faults [check_wiring]

set report [open $build_dir/route.rpt w]
puts $report "Detailed route of $top"
puts $report ""
puts $report [format "%-30s %.1f" "route time (min)" $route_minutes]
puts $report [format "%-30s %d" "router DRC violations" $drc_count]
puts $report [format "%-30s %d" "antenna violations" $antenna_count]
puts $report [format "%-30s %d" "wiring faults" $wiring_faults]
close $report

save_checkpoint 9_route
