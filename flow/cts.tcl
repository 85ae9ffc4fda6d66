# Clock tree and repair after it

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

load_checkpoint 6_placed
set_routing_layers -signal $signal_layers

# port buffers from placement stay
keep_port_buffers

# The SRAM clock pins keep the negative latency that placement timed with, and the tree builds it
# as skew: their branch comes out earlier than the registers' by that much.
set_sram_clock_advance
estimate_parasitics -placement

# Leaves drive at most 8 pins, the libraries' fanout limit, and skew is bounded so that the
# tree does not spend it on paths.
clock_tree_with_latency $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock arrival against the registers
set report [open $build_dir/cts.rpt w]
puts $report "Clock tree of $top, arrivals midway between early and late (ns)"
puts $report ""
puts $report [format "%-6s %-10s %6s %8s %8s %8s" corner pins count min mean max]
set advance_fault ""
foreach corner {slow fast} {
    lassign [clock_arrivals $corner] registers srams
    lassign [spread $registers] register_min register_mean register_max
    lassign [spread $srams] sram_min sram_mean sram_max
    puts $report [format "%-6s %-10s %6d %8.3f %8.3f %8.3f" $corner registers \
        [llength $registers] $register_min $register_mean $register_max]
    puts $report [format "%-6s %-10s %6d %8.3f %8.3f %8.3f" $corner SRAMs \
        [llength $srams] $sram_min $sram_mean $sram_max]
    puts $report [format "%-6s %-10s %6s %8.3f %8.3f %8.3f" $corner advance "" \
        [expr {$register_mean - $sram_max}] [expr {$register_mean - $sram_mean}] \
        [expr {$register_mean - $sram_min}]]
    if {$corner eq "slow" && ([llength $srams] != 7 \
            || abs($register_mean - $sram_max - $sram_clock_advance) > $sram_advance_tolerance \
            || abs($register_mean - $sram_min - $sram_clock_advance) > $sram_advance_tolerance)} {
        set advance_fault "SRAM clock advance more than $sram_advance_tolerance ns off\
            $sram_clock_advance ns"
    }
}
puts $report ""
close $report
if {$advance_fault ne ""} {
    error "cts: $advance_fault"
}

# Slew, load and fanout after the tree. The nets of scan_en and test_mode are under case analysis
# and would keep all their loads otherwise.
repair_design_with_case_ports -slew_margin $slew_margin

# Hold into the SRAMs needs more margin than elsewhere. The larger uncertainty on their clock
# pins lives in this session only.
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
set figures [write_figures cts $build_dir/cts_figures.rpt]

# report
set report [open $build_dir/cts.rpt a]
foreach {name value} $figures {
    puts $report [format "%-30s %s" $name $value]
}
foreach pin {SCE RESET_B} {
    lassign [pin_nets $pin] count largest
    puts $report [format "%-30s %d nets, fanout at most %d" "nets into $pin" $count $largest]
}
close $report
report_clock_skew -scenes slow >> $build_dir/cts.rpt
report_clock_skew -hold -scenes fast >> $build_dir/cts.rpt
report_checks -path_delay max -scene slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/cts.rpt
report_checks -path_delay min -scene fast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 >> $build_dir/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/cts.rpt

save_checkpoint 7_cts
