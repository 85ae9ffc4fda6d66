# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 5_stitch
set_sram_clock_advance
set_routing_layers -signal $signal_layers

# Every port that switches gets a buffer of its own next to its pin, where synthesis left an
# output on a register or logic, or the scan chains start on an input, and repairs keep every
# port buffer from here on. The clock port is left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set buffer_width [$port_buffer_master getWidth]
set buffer_height [$port_buffer_master getHeight]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set drivers {}
    set buffer_inputs 0
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            lappend drivers [$master getName]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            incr buffer_inputs
        }
    }
    if {$direction eq "OUTPUT"} {
        if {[llength $drivers] != 1 || [string match sg13g2_tie* [lindex $drivers 0]]} continue
        if {[llength $iterms] == 1 && [string match sg13g2_buf_* [lindex $drivers 0]]} continue
    } elseif {[llength $iterms] == 0 || [llength $iterms] == $buffer_inputs} {
        continue
    }

    # The port keeps the net of its own name, and the cells move to a new net behind the
    # buffer. An inner net by the port's name would be the port itself in a Verilog netlist.
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
    set inner_net [odb::dbNet_create $block "port_inner_$port_buffers"]
    foreach iterm $iterms {
        $iterm connect $inner_net
    }
    if {$direction eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $buffer_width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $buffer_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
global_connect
keep_port_buffers

# Spare cells for metal-only fixes, with their ties. They are legalized with the rest and locked
# from then on, and every later stage checks them against the list written here.
source $flow_dir/spare_cells.tcl
source $flow_dir/spare_check.tcl
global_connect

estimate_parasitics -placement
repair_design_with_case_ports -slew_margin $slew_margin
detailed_placement
check_placement

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
write_spare_list $build_dir/spares.tsv
check_spare_list $build_dir/spares.tsv
close [open $build_dir/spares_used.tsv w]
check_spare_use $build_dir/spares_used.tsv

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
