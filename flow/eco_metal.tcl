# Metal-only ECO of release 1.2 on the routed 1.1 layout: spare cells wired in, no cell added,
# removed, moved or resized

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl
source $flow_dir/spare_check.tcl

set start_dir [file normalize $::env(ECO_START)]
set ::clock_tree_built 1
set_thread_count $thread_count

# start: the 1.1 layout, timed on its own extracted wires
read_views
read_db $start_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_cut_resistance
time_extracted $start_dir/final.spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
check_spare_list $start_dir/spares.tsv

# Warm gate: the one cell that takes warmup[0] and feeds both detection registers. Its warmup[0]
# input moves to the new net that blocks detection.
set warm_net u_swap.warmup\[0\]
set detect_inputs [get_pins -of_objects [get_cells u_detector.detected*] -filter "name == D"]
if {[llength $detect_inputs] != 2} {
    error "eco_metal: [llength $detect_inputs] detection registers, where 2 were expected"
}
set cones {}
foreach pin $detect_inputs {
    lappend cones [lmap cell [get_fanin -to $pin -flat -only_cells] {get_full_name $cell}]
}
set warm_pins {}
foreach iterm [[$block findNet $warm_net] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name in [lindex $cones 0] && $name in [lindex $cones 1]} {
        lappend warm_pins $iterm
    }
}
if {[llength $warm_pins] != 1} {
    error "eco_metal: [llength $warm_pins] gates take $warm_net into both detection registers"
}
set warm_pin [lindex $warm_pins 0]
set warm_pin_name [[$warm_pin getInst] getName]/[[$warm_pin getMTerm] getName]

# SRAM 6's capture register bit 19: its 1.0 load is a buffer, whose output carries the same value.
# The gate that the 1.1 ECO hung on the register itself moves to that copy.
set capture_net u_sram6.read_data\[19\]
set copies {}
set cone_pins {}
foreach iterm [[$block findNet $capture_net] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend copies [[[$iterm getInst] findITerm X] getNet]
    } else {
        lappend cone_pins $iterm
    }
}
if {[llength $copies] != 1 || [llength $cone_pins] != 1} {
    error "eco_metal: $capture_net has [llength $copies] buffered copies and [llength $cone_pins]\
        other loads, where one of each was expected"
}
set copy_net [lindex $copies 0]
set cone_pin [lindex $cone_pins 0]
set cone_pin_name [[$cone_pin getInst] getName]/[[$cone_pin getMTerm] getName]

# Slack through the pins that change, and on the output path that the 1.1 cone slowed, at 1.1
proc slack_through {pin corner side} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -scene $corner \
        -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "eco_metal: no timed path through $pin at $corner ($side)"
    }
    get_property [lindex $paths 0] slack
}
proc slack_table {pins} {
    set rows {}
    foreach pin $pins {
        foreach {corner side} {slow max fast max slow min fast min} {
            lappend rows [list $pin $corner $side [slack_through $pin $corner $side]]
        }
    }
    return $rows
}
set timed_pins [list $warm_pin_name $cone_pin_name]
set start_slack [slack_table $timed_pins]
set scan_out_path [find_timing_paths -to [get_ports scan_out\[5\]] -path_delay max -scene slow]
set start_scan_out [get_property [lindex $scan_out_path 0] slack]

# 1.1 state: every cell, every net and the fill
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    dict set start_wires [$net getName] 1
}
set start_fill [llength [$block getFills]]

proc check_cells {} {
    global block start_cells
    set faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend faults "$name added"
        } elseif {[dict get $start_cells $name] ne \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend faults "$name moved or resized"
        }
    }
    if {[llength [$block getInsts]] != [dict size $start_cells]} {
        lappend faults "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
    }
    if {[llength $faults]} {
        error "eco_metal: cells changed, such as [lrange $faults 0 4]"
    }
}

# factor[10]'s register drives eight loads already, the library's limit, so the new logic takes
# factor[10] again from its inverted copy through a spare inverter.
set factor_10_copy {}
foreach iterm [[$block findNet u_swap.factor\[10\]] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend factor_10_copy [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength $factor_10_copy] != 1} {
    error "eco_metal: [llength $factor_10_copy] inverted copies of factor\[10\], where one was expected"
}
set factor_10_n [[lindex $factor_10_copy 0] getName]

# The new logic, from spare cells. Each row gives the cluster, the kind, the output net, the input
# pins with their nets, and the gate's function. detect_blocked is warmup[0] or F < 256, and takes
# warmup[0]'s place at the warm gate. The factor's upper byte is reduced next to its registers
# (cluster c16, with two NOR2 of c07, the nearest cluster that has them left), and the last gate
# stands in c15, 110 um from the warm gate.
set spare_patch [subst -nocommands -nobackslashes {
    c16 nor2  detect_factor_15_14_zero {A u_swap.factor[15] B u_swap.factor[14]} "F[15] nor F[14]"
    c16 nor2  detect_factor_13_12_zero {A u_swap.factor[13] B u_swap.factor[12]} "F[13] nor F[12]"
    c16 inv   detect_factor_10         {A $factor_10_n}                          "F[10] from its inverted copy"
    c07 nor2  detect_factor_11_10_zero {A u_swap.factor[11] B detect_factor_10}  "F[11] nor F[10]"
    c07 nor2  detect_factor_9_8_zero   {A u_swap.factor[9] B u_swap.factor[8]}   "F[9] nor F[8]"
    c16 nand2 detect_factor_15_12      {A detect_factor_15_14_zero B detect_factor_13_12_zero} "F[15:12] not zero"
    c16 nand2 detect_factor_11_8       {A detect_factor_11_10_zero B detect_factor_9_8_zero}   "F[11:8] not zero"
    c15 inv   detect_warmup_0_n        {A u_swap.warmup[0]}                      "not warmup[0]"
    c15 o21ai detect_blocked           {A1 detect_factor_15_12 A2 detect_factor_11_8 B1 detect_warmup_0_n} "warmup[0] or F < 256"
}]

# A spare is free while its output drives nothing and its inputs sit on ties.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
proc free_spare {cluster kind} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_${kind}_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        if {[spare_free $inst]} {
            return $inst
        }
    }
    error "eco_metal: no free $kind spare in cluster $cluster"
}

global_route -start_incremental
set touched [dict create]
proc find_or_create_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
proc move_pin {iterm net} {
    global touched
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    $inst setDoNotTouch $keep
}
set used_spares {}
foreach {cluster kind output inputs function} $spare_patch {
    set inst [free_spare $cluster $kind]
    foreach {pin net} $inputs {
        move_pin [$inst findITerm $pin] [find_or_create_net $net]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm [find_or_create_net $output]
        }
    }
    lappend used_spares [list [$inst getName] $cluster [[$inst getMaster] getName] $output $function]
}
move_pin $warm_pin [$block findNet detect_blocked]
move_pin $cone_pin $copy_net
check_cells
save_checkpoint eco_metal_1_patched

# Route: the touched nets lose their wires and are routed again.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Fill comes out of the touched nets' guides, on the guide's layer and the routing layer below
# it, which the vias down reach. The router takes fill for fixed metal, and fill over the
# spares' pins shuts them off. Each window is laid again after routing.
set windows [dict create]
foreach name [dict keys $touched] {
    foreach guide [[$block findNet $name] getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend windows [$layer getName] $rect
        set below [$layer getLowerLayer]
        if {$below ne "NULL" && [$below getLowerLayer] ne "NULL" \
                && [[$below getLowerLayer] getType] eq "ROUTING"} {
            dict lappend windows [[$below getLowerLayer] getName] $rect
        }
    }
}
set fill_removed [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $windows $layer]} continue
    set rect [$fill getRect]
    foreach window [dict get $windows $layer] {
        lassign $window x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            dict lappend fill_removed $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            odb::dbFill_destroy $fill
            break
        }
    }
}
set stop_file $build_dir/eco_metal_route.stop
file delete $stop_file
detailed_route_metal_only $stop_file -output_drc $build_dir/eco_metal_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_cells
check_spare_list $start_dir/spares.tsv

# The router keeps only each layer's own spacing to fill, which is less than the fill rules ask
# of fill next to other metal, so the fill that stands too close to the new metal comes out too.
write_def $build_dir/eco_metal_routed.def
exec python3 $root_dir/scripts/fill_clearance.py --start $start_dir/final.def \
    --routed $build_dir/eco_metal_routed.def --lef $tech_lef --rules $start_dir/fill_rules.json \
    --out $build_dir/fill_conflicts.tsv >@ stdout
file delete $build_dir/eco_metal_routed.def
set conflicts [dict create]
set handle [open $build_dir/fill_conflicts.tsv]
while {[gets $handle line] >= 0} {
    dict incr conflicts [split $line "\t"]
}
close $handle
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set key [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[dict exists $conflicts $key]} {
        dict lappend fill_removed $layer [lrange $key 1 end]
        odb::dbFill_destroy $fill
    }
}
set handle [open $build_dir/fill_windows.tsv w]
dict for {layer rects} $fill_removed {
    foreach rect $rects {
        puts $handle [join [concat $layer $rect] "\t"]
    }
}
close $handle

router_check $build_dir/eco_metal_drc.rpt
set drc_count [marker_count $build_dir/eco_metal_drc.rpt]
set antenna_count [check_antennas]
set wiring_faults [wiring_fault_count]

# Touched nets that are new, and those rerouted. The nets that the router moved to make way are
# counted on the final DEF (layers.rpt), since a moved jog keeps a wire's length and size.
set rerouted {}
set new_nets {}
foreach name [dict keys $touched] {
    if {[dict exists $start_wires $name]} {
        lappend rerouted $name
    } else {
        lappend new_nets $name
    }
}

set handle [open $build_dir/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# spares in use, for the spare count of the later stages
set handle [open $build_dir/spares_used.tsv w]
foreach row $used_spares {
    puts $handle [join $row "\t"]
}
close $handle
file copy -force $start_dir/spares.tsv $build_dir/spares.tsv

set report [open $build_dir/eco_metal.rpt w]
puts $report "Metal-only ECO of $top on the 1.1 layout"
puts $report ""
puts $report [format "%-34s %d" "spare cells used" [llength $used_spares]]
puts $report [format "%-34s %d" "cells added, removed, moved" 0]
puts $report [format "%-34s %d" "nets rerouted, touched" [llength $rerouted]]
puts $report [format "%-34s %d" "new nets" [llength $new_nets]]
puts $report [format "%-34s %d" "fill shapes taken out" [expr {$start_fill - [llength [$block getFills]]}]]
puts $report [format "%-34s %d" "router DRC violations" $drc_count]
puts $report [format "%-34s %d" "antenna violations" $antenna_count]
puts $report [format "%-34s %d" "wiring faults" $wiring_faults]
puts $report ""
puts $report "Spare cells used"
puts $report [format "  %-18s %-8s %-15s %-25s %s" spare cluster master "output net" function]
foreach row $used_spares {
    puts $report [format "  %-18s %-8s %-15s %-25s %s" {*}$row]
}
puts $report ""
puts $report "Pins moved"
puts $report "  $warm_pin_name from [string map {\\ {}} $warm_net] to detect_blocked"
puts $report "  $cone_pin_name from [string map {\\ {}} $capture_net] to [$copy_net getName]"
puts $report ""
puts $report "Nets rerouted"
foreach name [lsort [concat $rerouted $new_nets]] {
    puts $report "  [string map {\\ {}} $name]"
}
close $report

set handle [open $build_dir/slack_start.tsv w]
foreach row $start_slack {
    puts $handle [join $row "\t"]
}
puts $handle [join [list scan_out\[5\] slow max $start_scan_out] "\t"]
close $handle

if {$drc_count || $antenna_count || $wiring_faults} {
    error "eco_metal: $drc_count router DRC violations, $antenna_count antenna violations and\
        $wiring_faults wiring faults after routing"
}

# The fill stage of the metal-only ECO follows on this database.
save_checkpoint 9_route
