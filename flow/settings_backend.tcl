# Layout settings for hsync from the clock tree on, by stage

# Eight threads, with room beside for a second run of four.
set thread_count 8

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# A buf_2 takes about half the internal energy of a buf_4 on each clock edge and still drives five
# or so registers within the slew aim, so the leaves cost less even though there are more of them.
set cts_leaf_buffer sg13g2_buf_2
# IHP's libraries allow a fanout of 8 on every net, clock nets too.
set cts_cluster_size 8
# The registers behind one clock gate are spread over several hundred microns, and clusters of
# 60 um held about three of them.
set cts_cluster_diameter 150
set cts_max_skew 0.25
# Clock-pin slew limit at the slow corner, and the aim of the leaves, 4/5 of it to leave room for
# routing. Without the aim the leaves take the libraries' 84 ps.
set cts_slew_limit 0.150
set cts_slew_aim 0.120
# Every SRAM clock pin must lie within this of the planned advance at the slow corner.
set sram_advance_tolerance 0.15
# the advance may run this far over the plan before the SRAM tree gets a delay buffer, at most
# sram_delay_buffer_limit of them
set sram_advance_aim 0.04
set sram_delay_buffer_limit 4

# repair after the tree
set setup_margin 0.05
# Hold on the estimates of placement must cover what routing and extraction take later (about
# 0.03 ns on the port paths) and sign-off's lower capacitance at the fast corner. The SRAM inputs
# get 0.04 ns more, by a larger hold uncertainty on their clock pins (the SDC's 0.05 ns and 0.04).
set hold_margin 0.06
set sram_hold_uncertainty 0.09
set hold_buffer_percent 20
set route_setup_margin 0.0
set route_hold_margin 0.04
set route_repair_rounds 3

# global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# ECO
# The new logic of an ECO is repaired toward the setup slack that 1.0 had into the changed
# registers (0.6 ns on the flow's figures). Sizing and buffering the new cells alone, with the
# base cells dont_touch, reaches about 0.28 ns of it.
set eco_setup_margin 0.6

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform/IHP_rcx_patterns.rules

# Clock arrival at the register and SRAM clock pins, midway between early and late, at one
# corner. Clock gates are not sinks, and pins that the clock does not reach are left out.
proc pin_arrival {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_arrivals {corner} {
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match */A_CLK [get_full_name $pin]]} continue
        set time [pin_arrival $corner $pin]
        if {$time ne ""} {
            lappend registers $time
        }
    }
    set srams {}
    foreach pin [get_pins */A_CLK] {
        set time [pin_arrival $corner $pin]
        if {$time ne ""} {
            lappend srams $time
        }
    }
    list $registers $srams
}

proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

# Worst slack at one corner over every path group, setup (max) or hold (min)
proc worst_slack {corner side} {
    with_output_to_variable text [list report_checks -scene $corner -path_delay $side \
        -format end -group_path_count 1 -digits 3]
    set worst ""
    foreach {match value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Standard-cell area without fill, and the count of such cells
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    list $count $area
}

# Figures of a stage, one per line as name and value, for the reports and runs/runs.csv
proc write_figures {stage path} {
    set figures [list stage $stage]
    foreach corner {slow fast} {
        lappend figures setup_wns_${corner}_ns [worst_slack $corner max]
        lappend figures hold_wns_${corner}_ns [worst_slack $corner min]
    }
    with_output_to_variable text {report_tns -digits 3}
    regexp {tns max (-?[0-9.]+)} $text -> tns
    lappend figures setup_tns_ns $tns
    with_output_to_variable text {report_tns -min -digits 3}
    regexp {tns min (-?[0-9.]+)} $text -> tns
    lappend figures hold_tns_ns $tns
    lassign [cell_area] count area
    lappend figures cells $count cell_area_um2 [format %.0f $area]
    set out [open $path w]
    foreach {name value} $figures {
        puts $out [format "%-22s %s" $name $value]
    }
    close $out
    return $figures
}

# Nets into every pin of one name (SCE, RESET_B): their count and their largest fanout
proc pin_nets {pin_name} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        dict set nets [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
    set largest 0
    dict for {name fanout} $nets {
        set largest [expr {max($largest, $fanout)}]
    }
    list [dict size $nets] $largest
}

# Markers in a report of the router's checker; none if it wrote no report
proc marker_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    regexp -all -line {^\s*violation type:} $text
}

# Slack of the worst endpoints, setup at slow and hold at fast, for the comparison with sign-off.
# The delay is that of the data path, from its first point to the endpoint.
proc write_endpoint_slacks {path {count 200}} {
    set out [open $path w]
    puts $out "side\tcorner\tendpoint\tslack_ns\tdelay_ns"
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $side -scene $corner -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]
        foreach timing_path [lrange $paths 0 [expr {$count - 1}]] {
            set first [lindex [get_property $timing_path points] 0]
            set delay [expr {[get_property $timing_path arrival] - [get_property $first arrival]}]
            puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" $side $corner \
                [get_full_name [get_property $timing_path endpoint]] \
                [get_property $timing_path slack] $delay]
        }
    }
    close $out
}

# Extraction takes a cut's resistance from the database, which reading the technology LEF leaves
# low. Sign-off sets the LEF's values, so the flow does too before each extraction.
proc set_cut_resistance {} {
    global tech_lef
    set handle [open $tech_lef]
    set layer ""
    set tech [ord::get_db_tech]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set cut [$tech findLayer $layer]
            if {[$cut getType] eq "CUT"} {
                $cut setResistance $ohms
            }
        }
    }
    close $handle
}

# Extracted parasitics into the timer. Port budgets count from the mean clock arrival, which the
# parasitics move, so the constraints are read again on them. Loads set by that second reading
# are timed wrongly until the parasitics are read once more.
proc time_extracted {spef} {
    global sdc_file
    read_corner_spef $spef
    read_sdc $sdc_file
    read_corner_spef $spef
}
