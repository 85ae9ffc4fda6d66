# Timing of the metal-only ECO's final layout through the nets it changed, against 2.1

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl
source $flow_dir/eco_metal_slack.tcl

set ::clock_tree_built 1
load_checkpoint final
set_propagated_clock [all_clocks]
set_cut_resistance
time_extracted $build_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 2.1 figures, taken by the ECO stage on the start layout, and the same selections now
source $build_dir/timed_points.tcl
set start [dict create]
set handle [open $build_dir/slack_start.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] label corner side slack
    dict set start [list $label $corner $side] $slack
}
close $handle

set report [open $build_dir/eco_metal_timing.rpt w]
puts $report "Worst slack of the paths through the changed nets and beside them, on extracted wires (ns)"
puts $report [format "%-22s %-6s %-6s %8s %8s" paths corner check "2.1" "2.2"]
foreach row [slack_table $timed_points] {
    lassign $row label corner side slack
    set before [dict get $start [list $label $corner $side]]
    if {$before ne "none"} {
        set before [format %.3f $before]
    }
    puts $report [format "%-22s %-6s %-6s %8s %8.3f" $label $corner [dict get {max setup min hold} $side] \
        $before $slack]
}

# New nets: wire length, load and slew at the spare that drives each
puts $report ""
puts $report "New nets at the slow corner"
puts $report [format "%-20s %-20s %10s %10s %10s" net driver "wire (um)" "load (pF)" "slew (ns)"]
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
    puts $report [format "%-20s %-20s %10.1f %10.4f %10.3f" $net_name $spare $length $load $slew]
}
close $handle
puts $report ""
close $report

# the slowest path through the new logic, in full
report_checks -through [get_nets tready_hold] -path_delay max -scene slow -fields {cap slew fanout} \
    -digits 3 >> $build_dir/eco_metal_timing.rpt
report_checks -through [get_nets tready_hold] -path_delay min -scene fast -fields {cap slew fanout} \
    -digits 3 >> $build_dir/eco_metal_timing.rpt
