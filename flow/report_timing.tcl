# Timing report by path class, of the placed layout unless the stage names another

source $flow_dir/timing_paths.tcl
if {![info exists timing_report]} {
    set timing_report $build_dir/placed_timing.rpt
    set timing_title "Placed timing of $top, corners [join $place_corners {, }], SRAM clock pins\
        at -$sram_clock_advance ns"
}
set report $timing_report

# ports first, then pins, then instances
proc path_objects {option pattern} {
    if {$option eq "-through"} {
        return [get_pins -quiet $pattern]
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
        return $ports
    }
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
        return $pins
    }
    return [get_cells -quiet $pattern]
}

set out [open $report w]
puts $out $timing_title
puts $out ""
close $out
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report

foreach {name options} $timing_paths {
    set out [open $report a]
    puts $out "\n=== $name: $options"
    close $out
    set arguments {}
    set missing {}
    foreach {option pattern} $options {
        set objects [path_objects $option $pattern]
        if {![llength $objects]} {
            lappend missing $pattern
        }
        lappend arguments $option $objects
    }
    if {[llength $missing]} {
        set out [open $report a]
        puts $out "nothing matches [join $missing {, }]"
        close $out
        continue
    }
    report_checks -path_delay max {*}$arguments -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $report
}

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
