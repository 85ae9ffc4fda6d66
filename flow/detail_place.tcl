# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 5_stitch
set_sram_clock_advance
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/report_timing.tcl

save_checkpoint 6_placed
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# The netlist for the equivalence check in functional mode has no scan outputs, which the RTL
# ties low. This copy is not saved.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build_dir/placed_func.v
