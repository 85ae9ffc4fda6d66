# Timing of the metal-only ECO's final layout through the pins it changed, against 1.1

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint final
set_propagated_clock [all_clocks]
set_cut_resistance
time_extracted $build_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1.1's figures, taken by the ECO stage on the start layout
set start [dict create]
set handle [open $build_dir/slack_start.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] pin corner side slack
    dict set start [list $pin $corner $side] $slack
}
close $handle

set report [open $build_dir/eco_metal_timing.rpt w]
puts $report "Worst slack through the changed pins, on extracted wires (ns)"
puts $report [format "%-32s %-6s %-6s %8s %8s" pin corner check "1.1" "1.2"]
dict for {key start_slack} $start {
    lassign $key pin corner side
    if {$pin eq "scan_out\[5\]"} {
        set paths [find_timing_paths -to [get_ports $pin] -path_delay $side -scene $corner]
    } else {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -scene $corner \
            -group_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
        error "eco_metal_report: no timed path through $pin at $corner ($side)"
    }
    puts $report [format "%-32s %-6s %-6s %8.3f %8.3f" $pin $corner \
        [dict get {max setup min hold} $side] $start_slack [get_property [lindex $paths 0] slack]]
}

# New nets: wire length, load and slew at the spare that drives each
puts $report ""
puts $report "New nets at the slow corner"
puts $report [format "%-28s %-20s %10s %10s %10s" net driver "wire (um)" "load (pF)" "slew (ns)"]
set handle [open $build_dir/spares_used.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] spare cluster master net_name function
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    with_output_to_variable text [list report_net -digits 4 $net_name]
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low load]} {
        error "eco_metal_report: no capacitance for $net_name"
    }
    set slew [get_property $pin slew_max]
    puts $report [format "%-28s %-20s %10.1f %10.4f %10.3f" $net_name $spare $length $load $slew]
}
close $handle
puts $report ""
close $report
report_checks -through [get_pins -of_objects [get_nets detect_blocked] -filter "direction == input"] \
    -path_delay max -scene slow -fields {cap slew fanout} -digits 3 >> $build_dir/eco_metal_timing.rpt
