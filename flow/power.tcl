# Power of hsync on the workload's activity at the typical corner, for one saved stage
# POWER_STAGE: placed, grt or final; POWER_STEP: netlist or report; POWER_DIR: output folder;
# POWER_SAIF: another SAIF than POWER_DIR/workload.saif

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

# Power runs share the machine with layout and sign-off runs.
set thread_count 4

set stage $::env(POWER_STAGE)
set checkpoints {placed 6_placed grt 8_grt final final}
if {![dict exists $checkpoints $stage]} {
    error "power: no stage $stage, only placed, grt or final"
}
set checkpoint [dict get $checkpoints $stage]
set power_dir [file normalize $::env(POWER_DIR)]
file mkdir $power_dir
set step report
if {[info exists ::env(POWER_STEP)] && $::env(POWER_STEP) ne ""} {
    set step $::env(POWER_STEP)
}
set saif_file $power_dir/workload.saif
if {[info exists ::env(POWER_SAIF)] && $::env(POWER_SAIF) ne ""} {
    set saif_file [file normalize $::env(POWER_SAIF)]
}
set saif_scope {hsync_tb dut}

# The report stops where more than this share of the nets has no SAIF record. Such a net gets
# the timer's guess, and even at ten times the mean switching power of a net (0.36 uW on the
# 2.0 layout), 0.1% of the nets would move the total by under 0.2 mW.
set unannotated_limit 0.001

proc plain_name {name} {
    regsub -all {\\(.)} $name {\1}
}

proc saif_name {name} {
    regsub -all {[^A-Za-z0-9_]} $name {\\&}
}

# The simulator's SAIF as a dictionary: TIMESCALE, DURATION and the records of one scope by
# plain net name. A line of any other form stops the run.
proc read_net_saif {path scope} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set saif [dict create records {} scope_found 0]
    set level {}
    set in_nets 0
    set in_file 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line eq "(SAIFILE"} {
            set in_file 1
        } elseif {[regexp {^\((TIMESCALE|DURATION) (.+)\)$} $line -> key value]} {
            dict set saif [string tolower $key] [string trim $value]
        } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} \
                $line]} {
            continue
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend level [plain_name $name]
            if {$level eq $scope} {
                dict set saif scope_found 1
            }
        } elseif {$line eq "(NET"} {
            set in_nets 1
        } elseif {$in_nets && [regexp {^\((\S+) ((?:\((?:T0|T1|TX|TZ|TC|TB|IG|IK) [0-9]+\) ?)+)\)$} \
                $line -> name record]} {
            if {$level eq $scope} {
                dict set saif records [plain_name $name] [string trim $record]
            }
        } elseif {$line eq ")"} {
            if {$in_nets} {
                set in_nets 0
            } elseif {[llength $level]} {
                set level [lrange $level 0 end-1]
            } elseif {$in_file} {
                set in_file 0
            } else {
                error "power: $path line $number closes more than it opened"
            }
        } else {
            error "power: $path line $number is not understood: $line"
        }
    }
    if {$in_file || [llength $level]} {
        error "power: $path ends inside [join $level /]"
    }
    foreach key {timescale duration} {
        if {![dict exists $saif $key]} {
            error "power: $path has no [string toupper $key]"
        }
    }
    if {![dict get $saif scope_found]} {
        error "power: $path has no scope [join $scope /]"
    }
    return $saif
}

# The simulator records nets, and read_saif takes only the pins of cells and ports, so each
# net's record is copied onto every pin of the net in a SAIF of the cells. Returns the count of
# signal nets and the names of those without a record.
proc write_pin_saif {saif path scope} {
    set records [dict get $saif records]
    set block [ord::get_db_block]
    set cell_pins [dict create]
    set missing {}
    set net_count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr net_count
        set name [plain_name [$net getName]]
        if {![dict exists $records $name]} {
            lappend missing $name
            continue
        }
        set record [dict get $records $name]
        foreach iterm [$net getITerms] {
            dict lappend cell_pins [plain_name [[$iterm getInst] getName]] \
                "([saif_name [[$iterm getMTerm] getName]] $record)"
        }
    }

    set out [open $path w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $out "(TIMESCALE [dict get $saif timescale])\n(DURATION [dict get $saif duration])"
    foreach name $scope {
        puts $out "(INSTANCE [saif_name $name]"
    }
    puts $out "(NET"
    foreach bterm [$block getBTerms] {
        set name [plain_name [$bterm getName]]
        if {[dict exists $records $name]} {
            puts $out "([saif_name $name] [dict get $records $name])"
        }
    }
    puts $out ")"
    dict for {instance pins} $cell_pins {
        puts $out "(INSTANCE [saif_name $instance]\n(NET\n[join $pins \n]\n)\n)"
    }
    puts -nonewline $out [string repeat ")\n" [expr {[llength $scope] + 1}]]
    close $out
    list $net_count $missing
}

# internal, switching, leakage and total power of a list of cells, in watts
proc cells_power {cells scene} {
    set sums {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sums [lmap sum $sums value [sta::instance_power $cell $scene] {expr {$sum + $value}}]
    }
    return $sums
}

proc milliwatts {values} {
    lmap value $values {format %10.4f [expr {$value * 1e3}]}
}

if {$step eq "netlist"} {
    # netlist for the simulator, without supply pins and filler cells
    set_thread_count $thread_count
    read_db $build_dir/$checkpoint.odb
    write_verilog -remove_cells $fill_cells $power_dir/netlist.v
} elseif {$step eq "report"} {
    # Power is taken at the typical corner alone, as at sign-off.
    set place_corners typ
    if {$stage ne "placed"} {
        set ::clock_tree_built 1
    }
    load_checkpoint $checkpoint

    # parasitics
    switch -- $stage {
        placed {
            estimate_parasitics -placement
        }
        grt {
            set_propagated_clock [all_clocks]
            estimate_parasitics -global_routing
        }
        final {
            set_propagated_clock [all_clocks]
            read_spef $build_dir/final.spef
        }
    }

    # activity
    set saif [read_net_saif $saif_file $saif_scope]
    set records [dict get $saif records]
    set clock [get_clocks clk]
    set clock_port [get_full_name [get_property $clock sources]]
    if {![dict exists $records $clock_port]} {
        error "power: the SAIF has no record of the clock port $clock_port"
    }
    if {![regexp {\(TC ([0-9]+)\)} [dict get $records $clock_port] -> clock_toggles]
            || $clock_toggles == 0} {
        error "power: the SAIF has no toggles on the clock port $clock_port"
    }

    # The timer gives the ungated clock nets the SDC's rate whatever the SAIF says, so the SAIF
    # must come from a run at the SDC's period for the rest of its records to agree with them.
    if {![regexp {^([0-9.]+) *(fs|ps|ns|us)$} [dict get $saif timescale] -> scale unit]} {
        error "power: the SAIF's TIMESCALE [dict get $saif timescale] is not understood"
    }
    set duration_ns [expr {[dict get $saif duration] * $scale \
        * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    set saif_period [expr {2.0 * $duration_ns / $clock_toggles}]
    set sdc_period [get_property $clock period]
    if {abs($saif_period / $sdc_period - 1.0) > 0.01} {
        error [format "power: the SAIF's clock period is %.4f ns, the SDC's %.4f ns" \
            $saif_period $sdc_period]
    }

    lassign [write_pin_saif $saif $power_dir/pins.saif $saif_scope] net_count missing
    read_saif -scope [join $saif_scope /] $power_dir/pins.saif
    with_output_to_variable annotation {report_activity_annotation}
    set from_saif 0
    set without 0
    foreach line [split [string trim $annotation] "\n"] {
        if {[regexp {^\s*saif\s+([0-9]+)\s*$} $line -> count]} {
            set from_saif $count
        } elseif {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
            set without $count
        } elseif {![regexp {^\s*(user|vcd|clock|propagated|constant|input|default)\s+[0-9]+\s*$} \
                $line]} {
            error "power: report_activity_annotation gave a line not understood: $line"
        }
    }
    set missing_count [llength $missing]
    set annotation_line [format \
        "activity from the SAIF: %d of %d nets, %d pins; none: %d nets (%.3f%%), %d pins" \
        [expr {$net_count - $missing_count}] $net_count $from_saif $missing_count \
        [expr {100.0 * $missing_count / $net_count}] $without]
    puts $annotation_line
    if {$missing_count > $unannotated_limit * $net_count} {
        error [format "power: the SAIF has no record of %d of %d nets, over %.1f%% (%s ...)" \
            $missing_count $net_count [expr {100.0 * $unannotated_limit}] \
            [join [lrange $missing 0 4] {, }]]
    }

    # totals and groups
    set scene [sta::find_scene typ]
    set groups {total sequential combinational clock macro pad}
    set values [sta::design_power $scene]
    if {[llength $values] != 4 * [llength $groups]} {
        error "power: design_power gave [llength $values] values"
    }
    set figures [dict create]
    foreach group $groups {
        dict set figures $group [lrange $values 0 3]
        set values [lrange $values 4 end]
    }
    with_output_to_variable power_table {report_power -scene typ -digits 4}

    # one row per leaf instance, in sign-off's columns
    set out [open $power_dir/instances.tsv w]
    puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set clock_gates {}
    foreach cell [get_cells *] {
        puts $out [format "%s\t%s\t%.9g\t%.9g\t%.9g\t%.9g" [plain_name [get_full_name $cell]] \
            [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]]
        if {[get_property $cell is_clock_gate]} {
            lappend clock_gates $cell
        }
    }
    close $out
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {![get_property $cell is_memory] && ![get_property $cell is_macro]
                && ![get_property $cell is_clock_gate]} {
            lappend registers $cell
        }
    }
    set gate_power [cells_power $clock_gates $scene]
    set register_power [cells_power $registers $scene]

    # Register clock pins: every other pin of the registers is made quiet at its own duty, and
    # what the registers then draw inside is the power of their clock pins alone. The duties
    # keep the when-conditions of the clock pin's power where the workload held them. They are
    # all read before the first change, since a reading after a change propagates the
    # activities again. This comes last, as it leaves the register outputs quiet.
    set quiet_pins {}
    foreach cell $registers {
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} {
                lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
    foreach {pin duty} $quiet_pins {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    set clock_pin_power [lindex [cells_power $registers $scene] 0]

    # report
    set report [open $power_dir/power.rpt w]
    puts $report "Power of $top at stage $stage, typical corner, workload activity"
    puts $report ""
    puts $report $annotation_line
    puts $report [format "SAIF %s, %.1f ns at a clock period of %.4f ns" $saif_file \
        $duration_ns $saif_period]
    puts $report ""
    puts $report [format "%-20s %10s %10s %10s %10s" group internal switching leakage total]
    foreach group $groups {
        puts $report [format "%-20s %s" $group [join [milliwatts [dict get $figures $group]]]]
    }
    puts $report [format "%-20s %s" "clock gates" [join [milliwatts $gate_power]]]
    puts $report [format "%-20s %s" "registers" [join [milliwatts $register_power]]]
    puts $report [format "%-20s %10.4f" "register clock pins" [expr {$clock_pin_power * 1e3}]]
    puts $report ""
    puts $report "Figures in mW. The clock group holds the clock gates ([llength $clock_gates]), the\
        sequential group the registers ([llength $registers]) with their clock pins."
    puts $report ""
    puts $report [string trim $power_table]
    close $report
} else {
    error "power: no step $step, only netlist or report"
}
