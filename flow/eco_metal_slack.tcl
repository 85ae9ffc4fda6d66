# Worst slack of each labelled path selection at both corners, setup and hold

proc path_selection {selection} {
    set options {}
    foreach {option kind name} $selection {
        if {$kind eq "port"} {
            lappend options $option [get_ports $name]
        } else {
            lappend options $option [get_pins $name]
        }
    }
    return $options
}

# A path that the start layout lacks is listed as "none" where missing_allowed is set.
proc slack_table {points {missing_allowed 0}} {
    set rows {}
    foreach {label selection} $points {
        set options [path_selection $selection]
        foreach {corner side} {slow max fast max slow min fast min} {
            set paths [find_timing_paths {*}$options -path_delay $side -scene $corner \
                -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                if {!$missing_allowed} {
                    error "slack_table: no timed path for $label at $corner ($side)"
                }
                lappend rows [list $label $corner $side none]
                continue
            }
            lappend rows [list $label $corner $side [get_property [lindex $paths 0] slack]]
        }
    }
    return $rows
}
