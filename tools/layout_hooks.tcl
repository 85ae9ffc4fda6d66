# Layout steps that need laypnr's own commands or options, sourced by flow/settings.tcl

# Count of opens, loops and dangling wires in the routed design
proc wiring_fault_count {} {
    check_wiring
}

# Repairs from here on keep the buffers that stand at the ports.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Slew, load and fanout repair, also on the nets of ports under case analysis (scan_en and
# test_mode), which would otherwise keep all their loads
proc repair_design_with_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Clock tree with its skew and clock-pin slew bounded, the leaves aiming at slew_aim. A latency
# set on a clock pin is built as skew.
proc clock_tree_with_latency {max_skew slew_limit slew_aim args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_sink_slew $slew_limit -max_slew $slew_aim \
        -latency_as_skew
}

# Detailed route that stops early, with what it has, once the stop file exists
proc detailed_route_stoppable {stop_file args} {
    detailed_route {*}$args -droute_stop_file $stop_file
}

# The router's checker on the routed design, markers written to the report
proc router_check {report} {
    detailed_route -check_only -output_drc $report
}

# Liberty model of the block at one corner
proc write_corner_model {corner args} {
    write_timing_model -corner $corner {*}$args
}
