# Detailed route and repair on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint 8_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# The router stops early, with what it has, once this file exists.
set stop_file $build_dir/route.stop
file delete $stop_file
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1]

proc route_and_protect {} {
    global build_dir route_options antenna_diode antenna_margin stop_file
    detailed_route_stoppable $stop_file -output_drc $build_dir/route_drc.rpt {*}$route_options
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route_stoppable $stop_file -output_drc $build_dir/route_drc.rpt {*}$route_options
    }
}

set route_start [clock seconds]
route_and_protect

# Repair rounds on extracted wires, with each corner at sign-off's capacitance. The first round
# always repairs slew, since the routes extract up to 12% above the estimates that global routing
# repaired against at the slow corner. A round repairs what misses its margin, places the new
# cells and routes the nets that changed, and the next round extracts again. Hold into the SRAMs
# keeps its larger margin here too.
set block [ord::get_db_block]
set rounds {}
set_cut_resistance
for {set round 0} {1} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/route_round.spef
    time_extracted $build_dir/route_round.spef
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
    set setup [worst_slack slow max]
    set hold [expr {min([worst_slack fast min], [worst_slack slow min])}]
    set cells [llength [$block getInsts]]
    lappend rounds [list $round $setup $hold $cells]
    if {($round > 0 && $setup >= $route_setup_margin && $hold >= $route_hold_margin)
            || $round == $route_repair_rounds} {
        break
    }

    global_route -start_incremental
    if {$round == 0} {
        repair_design -slew_margin $slew_margin
    }
    if {$setup < $route_setup_margin} {
        repair_timing -setup -setup_margin $route_setup_margin
    }
    if {$hold < $route_hold_margin} {
        repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    route_and_protect
}
file delete $build_dir/route_round.spef
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

router_check $build_dir/route_drc.rpt
set drc_count [marker_count $build_dir/route_drc.rpt]
set antenna_count [check_antennas -report_file $build_dir/route_antenna.rpt]
set wiring_faults [wiring_fault_count]

set report [open $build_dir/route.rpt w]
puts $report "Detailed route of $top"
puts $report ""
puts $report [format "%-30s %.1f" "route time (min)" $route_minutes]
puts $report [format "%-30s %d" "router DRC violations" $drc_count]
puts $report [format "%-30s %d" "antenna violations" $antenna_count]
puts $report [format "%-30s %d" "wiring faults" $wiring_faults]
puts $report ""
puts $report "Repair rounds on extracted parasitics, SRAM hold uncertainty $sram_hold_uncertainty ns"
puts $report [format "%-6s %10s %10s %8s" round "setup ns" "hold ns" cells]
foreach entry $rounds {
    puts $report [format "%-6d %10.3f %10.3f %8d" {*}$entry]
}
close $report

save_checkpoint 9_route
