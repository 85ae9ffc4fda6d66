# Final checks and the views for sign-off

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint 10_fill
set_propagated_clock [all_clocks]

# checks
set faults {}
if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
}
set block [ord::get_db_block]
set open_pins 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$unplaced} {
    lappend faults "$unplaced instances not placed"
}
if {$open_pins} {
    lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}
router_check $build_dir/final_drc.rpt
set drc_count [marker_count $build_dir/final_drc.rpt]
set antenna_count [check_antennas -report_file $build_dir/final_antenna.rpt]
set wiring_faults [wiring_fault_count]

# Views, written before extraction, which drops the router's patches. The netlist with supplies
# is for LVS and power, the one without for gate-level simulation and equivalence.
save_checkpoint final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v

# Parasitics for the hand-off views, nominal and with the metal fill
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
time_extracted $build_dir/final.spef
set fill_setup_slack [worst_slack slow max]

# The figures and endpoint slacks are timed without the metal fill, each corner at sign-off's
# capacitance. Sign-off extracts the layout without its fill, and with it the flow read less
# setup slack than sign-off at the same endpoints, most where short nets such as those of the
# ports gain much of their load from the fill.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_no_fill.spef
time_extracted $build_dir/final_no_fill.spef
file delete $build_dir/final_no_fill.spef
set figures [write_figures final $build_dir/final_figures.rpt]
write_endpoint_slacks $build_dir/final_endpoints.tsv
set timing_report $build_dir/final_timing.rpt
set timing_title "Final timing of $top on extracted parasitics without the metal fill"
source $flow_dir/report_timing.tcl

set report [open $build_dir/final.rpt w]
puts $report "Final checks of $top"
puts $report ""
puts $report [format "%-30s %d" "router DRC violations" $drc_count]
puts $report [format "%-30s %d" "antenna violations" $antenna_count]
puts $report [format "%-30s %d" "wiring faults" $wiring_faults]
foreach {name value} $figures {
    puts $report [format "%-30s %s" $name $value]
}
puts $report [format "%-30s %s" setup_wns_slow_fill_ns $fill_setup_slack]
puts $report ""
puts $report [format "%-6s %-10s %8s %8s %8s" corner "SRAM clock" min mean max]
foreach corner {slow fast} {
    lassign [clock_arrivals $corner] registers srams
    set register_mean [lindex [spread $registers] 1]
    lassign [spread $srams] sram_min sram_mean sram_max
    puts $report [format "%-6s %-10s %8.3f %8.3f %8.3f" $corner advance \
        [expr {$register_mean - $sram_max}] [expr {$register_mean - $sram_mean}] \
        [expr {$register_mean - $sram_min}]]
}
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report
report_checks -path_delay max -scene slow -group_path_count 10 -format end >> $build_dir/final.rpt
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/final.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final.rpt

if {[llength $faults]} {
    error "finish: [join $faults {; }]"
}
