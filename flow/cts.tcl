# Clock tree and repair after it

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

load_checkpoint 6_placed
set_routing_layers -signal $signal_layers

# port buffers from placement stay
keep_port_buffers

# Clock gates to the centre of their registers. Placement leaves them by their enable logic, up to
# 1.4 mm away. The tree builder moves them too, but from gates already in place the register
# latency came out steadier.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs]) - [$box getDX] / 2}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys]) - [$box getDY] / 2}]
    $inst setLocation $x $y
}
detailed_placement
check_placement

# The SRAMs get a tree of their own from the clk port. It is three levels deep and brings their
# clock out 0.75 to 0.85 ns ahead of the registers at the slow corner, and the check below stops
# the flow if that leaves the planned advance. Built as skew inside the registers' tree, the
# advance made the registers later instead, by up to 0.7 ns and differently from build to build,
# and the rst_n recovery path loses all of that through its port budget.
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] ne $clk_net} {
        error "cts: [$inst getName]/A_CLK is not on the clk port net"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
}
estimate_parasitics -placement

# Register tree. Leaves drive at most 8 pins, the libraries' fanout limit, and skew is bounded so
# that the tree does not spend it on paths.
clock_tree_with_latency $cts_max_skew $cts_slew_limit $cts_slew_aim -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# SRAM tree, from a driver at the clk pin
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] sram_clock_driver]
set sram_clock_net [odb::dbNet_create $block sram_clock]
$sram_clock_net setSigType CLOCK
[$driver findITerm A] connect $clk_net
[$driver findITerm X] connect $sram_clock_net
foreach iterm $sram_clock_pins {
    $iterm connect $sram_clock_net
}
set core [$block getCoreArea]
set pin [$clk_bterm getBBox]
set master [$driver getMaster]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
$driver setLocation $x $y
$driver setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_with_latency $cts_max_skew $cts_slew_limit $cts_slew_aim -clk_nets sram_clock \
    -buf_list $cts_buffers -root_buf $cts_root_buffer

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDbUnitsPerMicron]
# The SRAM tree's latency is set against the registers', not left to its depth. Buffers go in
# ahead of its driver while the SRAMs run more than sram_advance_aim ahead of the planned advance
# at the slow corner; a smaller die has a shorter register tree, and the advance grows with it.
set sram_delay_buffers 0
while {$sram_delay_buffers < $sram_delay_buffer_limit} {
    lassign [clock_arrivals slow] registers srams
    set advance [expr {[lindex [spread $registers] 1] - [lindex [spread $srams] 1]}]
    if {$advance - $sram_clock_advance <= $sram_advance_aim} break
    lassign [[$driver findITerm A] getAvgXY] - x y
    insert_buffer -load_pins [list [get_pins [$driver getName]/A]] -buffer_cell $cts_leaf_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr sram_delay_buffers
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $sram_delay_buffers delay buffers at the SRAM tree's root"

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
puts $report [format "%-30s %d" "SRAM tree delay buffers" $sram_delay_buffers]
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
