# Functional ECO on the routed 1.0 layout: the new netlist's changed cones, spare cells, and an
# incremental route, with every base cell kept where it stands

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl
source $flow_dir/spare_check.tcl

set base_dir [file normalize $::env(ECO_BASE)]
set ::clock_tree_built 1
set_thread_count $thread_count

# Worst slack into a set of pins at one corner, setup (max) or hold (min)
proc worst_slack_to {pins corner side} {
    set paths [find_timing_paths -to $pins -path_delay $side -scene $corner -group_path_count 1 \
        -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco: no timed path into the changed registers at $corner ($side)"
    }
    get_property [lindex $paths 0] slack
}

# base
read_views
read_db $base_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connectivity of the base, by the database's own names, for the patch finder
set dump [open $build_dir/base_connectivity.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    puts $dump "I\t[$inst getName]\t[$master getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
        puts $dump "P\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
close $dump

# patch
exec python3 $root_dir/scripts/eco_patch.py --base $build_dir/base_connectivity.tsv \
    --new $synth_netlist --lef $cell_lef --lef $sram_lef \
    --liberty [lindex [dict get $corner_libs slow] 0] --reuse \
    --patch $build_dir/patch.tsv --report $build_dir/patch.rpt >@ stdout

set patch {}
set handle [open $build_dir/patch.tsv]
while {[gets $handle line] >= 0} {
    lappend patch [split $line "\t"]
}
close $handle
set changed_pins {}
foreach edit $patch {
    if {[lindex $edit 0] eq "reconnect"} {
        lappend changed_pins [get_pins "[lindex $edit 1]/[lindex $edit 2]"]
    }
}

# Slack into the changed registers on the 1.0 layout, for the comparison at the end
time_extracted $base_dir/final.spef
set base_slack {}
foreach {corner side} {slow max fast max slow min fast min} {
    lappend base_slack [worst_slack_to $changed_pins $corner $side]
}

# Base state: every cell's place and size, and every net's wire, to count what the ECO changes
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    list [$wire getLength] [$wire count]
}
set base_wires [dict create]
foreach net [$block getNets] {
    dict set base_wires [$net getName] [wire_shape $net]
}

# No base cell may move or change its size.
proc check_base_cells {} {
    global block base_cells
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] base cells moved or resized, such as [lrange $moved 0 4]"
    }
}

# Every base cell is locked, so that placement only fits the new cells into free sites.
set base_status [dict create]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
save_checkpoint eco_1_base

# Fillers make way for the new cells; those that are not in the way are laid back as they were.
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] \
            [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Metal fill comes out before routing and is laid again over the whole core at the end, with the
# 1.0 rules. Fill laid again in windows would meet the fill left around them at less than its
# spacing.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# The routes of touched nets are updated in one session of edits.
global_route -start_incremental

# New gates and their nets
set db [ord::get_db]
set new_cells {}
foreach edit $patch {
    switch [lindex $edit 0] {
        cell {
            lassign $edit - name master
            lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        net {
            odb::dbNet_create $block [lindex $edit 1]
        }
        connect {
            lassign $edit - name pin net
            [[$block findInst $name] findITerm $pin] connect [$block findNet $net]
        }
    }
}

# Changed register inputs move to the new cones. The nets they leave are kept for the sweep.
set touched_nets [dict create]
set left_nets {}
foreach edit $patch {
    if {[lindex $edit 0] ne "reconnect"} continue
    lassign $edit - name pin net
    set iterm [[$block findInst $name] findITerm $pin]
    lappend left_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    dict set touched_nets $net 1
}

# Sweep: a cell whose output drives no load is removed, and the nets into it are looked at next.
# Registers, clock gates and macros stay, and so do cells on ports.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}
set removed_cells {}
set left_nets [lsort -unique $left_nets]
while {[llength $left_nets]} {
    set net [$block findNet [lindex $left_nets 0]]
    set left_nets [lrange $left_nets 1 end]
    if {$net eq "NULL"} continue
    if {[has_loads $net]} {
        dict set touched_nets [$net getName] 1
        continue
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
            if {[$master isBlock] || [$master isSequential]} {
                error "eco: the sweep reached [$inst getName], which it must not remove"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs [[$input getNet] getName]
                }
            }
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        } elseif {[$master getName] eq "sg13g2_antennanp"} {
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ni $left_nets} {
            lappend left_nets $input
        }
    }
}
set kept_nets {}
foreach net [dict keys $touched_nets] {
    if {[$block findNet $net] ne "NULL"} {
        lappend kept_nets $net
    }
}
save_checkpoint eco_2_patched

# Spare cells, with their ties
source $flow_dir/spare_cells.tcl

# Each new cell starts at the mean place of the cells it connects to, new cells that are placed
# counting from the second pass on, and is then fitted into free sites.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend new_cells $inst
    }
}
set new_cells [lsort -unique $new_cells]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        if {[string match spare_* [$inst getName]]} continue
        set count 0
        set x 0.0
        set y 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$neighbour getLocation] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement
check_base_cells

# Repair of the new logic alone. The copied cones come unbuffered from synthesis, and the base
# cells are dont_touch meanwhile, so that repairs size and buffer only new cells and nets. Base
# nets keep their extracted parasitics, and touched nets are estimated.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
# Hold is left to the rounds after routing: the base's own ends sit near the margin of
# placement on estimates, and hold buffers there would change paths that the ECO did not touch.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement
check_base_cells
write_spare_list $build_dir/spares.tsv
check_spare_list $build_dir/spares.tsv
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
save_checkpoint eco_3_placed

# Route: the wires of every touched net are taken out, and those nets and the new ones are
# routed again.
proc touched_nets {} {
    global block base_cells kept_nets
    set nets $kept_nets
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    lsort -unique $nets
}
foreach name [touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1]
set stop_file $build_dir/eco_route.stop
file delete $stop_file

proc route_and_protect {} {
    global build_dir route_options antenna_diode antenna_margin stop_file
    detailed_route_stoppable $stop_file -output_drc $build_dir/eco_route_drc.rpt {*}$route_options
    if {[check_antennas] > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route_stoppable $stop_file -output_drc $build_dir/eco_route_drc.rpt {*}$route_options
    }
}
route_and_protect

# Repair rounds on extracted wires, as in the route stage, still on new cells and nets alone
set_cut_resistance
set rounds {}
for {set round 0} {1} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco_round.spef
    time_extracted $build_dir/eco_round.spef
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins */A_CLK]
    set setup [worst_slack slow max]
    set hold [expr {min([worst_slack fast min], [worst_slack slow min])}]
    lappend rounds [list $round $setup $hold [llength [$block getInsts]]]
    if {($setup >= $route_setup_margin && $hold >= $route_hold_margin) || $round == $route_repair_rounds} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    if {$setup < $route_setup_margin} {
        repair_timing -setup -setup_margin $route_setup_margin
    }
    if {$hold < $route_hold_margin} {
        repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
    }
    detailed_placement
    check_placement
    check_base_cells
    foreach name [touched_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_and_protect
}
file delete $build_dir/eco_round.spef
unset_clock_uncertainty -hold [get_pins */A_CLK]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
check_spare_list $build_dir/spares.tsv

# Fillers back where no new cell stands, then new fillers in the gaps that are left
set taken [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fillers_removed {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend fillers_removed $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement
check_base_cells
check_spare_list $build_dir/spares.tsv

# Timing on extracted wires, each corner at sign-off's capacitance, against 1.0 at the changed
# registers
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_route.spef
time_extracted $build_dir/eco_route.spef
set eco_slack {}
foreach {corner side} {slow max fast max slow min fast min} {
    lappend eco_slack [worst_slack_to $changed_pins $corner $side]
}
file delete $build_dir/eco_route.spef

# what the ECO changed
set added 0
set resized 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        if {[string match spare_* $name]} {
            incr spares
        }
    } elseif {[lindex [dict get $base_cells $name] 0] ne [$master getName]} {
        incr resized
    }
}
set removed 0
dict for {name cell} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $base_wires $name]} {
        incr new_nets
    } elseif {[dict get $base_wires $name] ne [wire_shape $net]} {
        incr rerouted
    }
}
router_check $build_dir/eco_route_drc.rpt
set drc_count [marker_count $build_dir/eco_route_drc.rpt]
set antenna_count [check_antennas]

set report [open $build_dir/eco.rpt w]
puts $report "ECO of $top on the 1.0 layout"
puts $report ""
puts $report [format "%-34s %d" "changed register inputs" [llength $changed_pins]]
puts $report [format "%-34s %d" "cells added, spares included" $added]
puts $report [format "%-34s %d" "spare cells" $spares]
puts $report [format "%-34s %d" "cells removed by the sweep" [llength $removed_cells]]
puts $report [format "%-34s %d" "base cells removed" $removed]
puts $report [format "%-34s %d" "base cells resized" $resized]
puts $report [format "%-34s %d" "fillers taken out" [llength $fillers_removed]]
puts $report [format "%-34s %d" "nets routed anew" $rerouted]
puts $report [format "%-34s %d" "new nets" $new_nets]
puts $report [format "%-34s %d" "router DRC violations" $drc_count]
puts $report [format "%-34s %d" "antenna violations" $antenna_count]
puts $report ""
puts $report "Repair rounds on extracted parasitics, SRAM hold uncertainty $sram_hold_uncertainty ns"
puts $report [format "%-6s %10s %10s %8s" round "setup ns" "hold ns" cells]
foreach entry $rounds {
    puts $report [format "%-6d %10.3f %10.3f %8d" {*}$entry]
}
puts $report ""
puts $report "Worst slack into the changed registers (ns)"
puts $report [format "%-16s %10s %10s" check "1.0" "ECO"]
foreach {label} {"setup slow" "setup fast" "hold slow" "hold fast"} base $base_slack eco $eco_slack {
    puts $report [format "%-16s %10.3f %10.3f" $label $base $eco]
}
puts $report ""
puts $report "Cells removed by the sweep"
foreach name [lsort $removed_cells] {
    puts $report "  $name"
}
close $report

if {$drc_count || $antenna_count} {
    error "eco: $drc_count router DRC violations and $antenna_count antenna violations after routing"
}

# Base cells get their own status back. The spare cells stay locked for the fixes to come.
dict for {name status} $base_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# The fill and finish stages of the flow follow on this database.
save_checkpoint 9_route
