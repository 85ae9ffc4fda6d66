# Metal-only ECO of release 2.2 on the routed 2.1 layout: spare cells wired in, no cell added,
# removed, moved or resized

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl
source $flow_dir/spare_check.tcl

set start_dir [file normalize $::env(ECO_START)]
set ::clock_tree_built 1
set_thread_count $thread_count

# start: the 2.1 layout, timed on its own extracted wires
read_views
read_db $start_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_cut_resistance
time_extracted $start_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_spare_list $start_dir/spares.tsv

# Names are matched without the escapes that synthesis put before brackets.
proc plain {name} {
    string map {\\ {}} $name
}
proc only_inst {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_metal: [llength $found] cells match $pattern, where one was expected"
    }
    lindex $found 0
}
proc driver_inst {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco_metal: net [$net getName] has no driving cell"
    }
    $iterm getInst
}
proc master_of {inst} {
    [$inst getMaster] getName
}
proc expect_master {inst pattern role} {
    if {![string match $pattern [master_of $inst]]} {
        error "eco_metal: the $role is [$inst getName] ([master_of $inst]), not a $pattern"
    }
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# cells and ports that start the paths into a pin
proc fanin_starts {pin_name} {
    set names {}
    foreach pin [get_fanin -to [get_pins $pin_name] -flat -startpoints_only] {
        if {[get_property $pin is_port]} {
            lappend names "port [plain [get_full_name $pin]]"
        } else {
            lappend names [plain [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    lsort -unique $names
}

# TREADY register and the cell at its input. The bist_en term of that cell pairs the buffered
# bist_en with the input unit's "no beat yet" net (port_count == 0).
set tready_reg [only_inst {u_input.tready$*}]
set tready_input [driver_inst [[$tready_reg findITerm D] getNet]]
expect_master $tready_input sg13g2_a221oi_* "cell at the TREADY register's input"

set bist_en_net [[$block findBTerm bist_en] getNet]
set bist_en_buffered {}
foreach iterm [$bist_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend bist_en_buffered [[[$iterm getInst] findITerm X] getNet]
    }
}
if {[llength $bist_en_buffered] != 1} {
    error "eco_metal: bist_en reaches [llength $bist_en_buffered] input cells, where one buffer was expected"
}
set partner {A1 A2 A2 A1 B1 B2 B2 B1}
set untaken_net {}
foreach iterm [$tready_input getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $partner $pin] && [$iterm getNet] eq [lindex $bist_en_buffered 0]} {
        set untaken_net [[$tready_input findITerm [dict get $partner $pin]] getNet]
    }
}
if {$untaken_net eq ""} {
    error "eco_metal: the buffered bist_en is not in an AND term of [$tready_input getName]"
}
set untaken_driver [driver_inst $untaken_net]
set untaken_starts [fanin_starts [pin_name [$untaken_driver findITerm X]]]
set port_count_cells [lsort [lmap bit {0 1 2 3 4 5} {
    plain [[only_inst "u_input.port_count\\\[$bit\\\]\$*"] getName]
}]]
if {$untaken_starts ne $port_count_cells} {
    error "eco_metal: [$untaken_net getName] starts at $untaken_starts, not at the six port_count registers"
}

# The term of registers only: the C1 input comes through buffers from an o21ai, whose B1 input is
# the AND of advance, accept_enable, room and no TLAST in the queue. Its A inputs take the ports'
# TVALID and TLAST, which must not see the change.
set other_net [[$tready_input findITerm C1] getNet]
set other_driver [driver_inst $other_net]
while {[string match sg13g2_buf_* [master_of $other_driver]]} {
    set other_driver [driver_inst [[$other_driver findITerm A] getNet]]
}
expect_master $other_driver sg13g2_o21ai_* "cell of the other TREADY terms"
set ready_pin [$other_driver findITerm B1]
set ready_net [$ready_pin getNet]
if {[llength [$ready_net getITerms]] != 2} {
    error "eco_metal: [$ready_net getName] has [expr {[llength [$ready_net getITerms]] - 1}] loads,\
        where the o21ai was expected alone"
}
foreach start [fanin_starts [pin_name $ready_pin]] {
    if {[string match "port *" $start]} {
        error "eco_metal: the [plain $start] reaches [pin_name $ready_pin]"
    }
}

# The registers' term comes from a nor2. Its second input moves to a net that is also high while
# the engine calls off a packet, so that the nor2's output wire stays as 2.1 has it.
set ready_source [driver_inst $ready_net]
expect_master $ready_source sg13g2_nor2_* "cell of the registers' TREADY term"
set blocked_pin [$ready_source findITerm B]
set blocked_net [$blocked_pin getNet]
if {[llength [$blocked_net getITerms]] != 2} {
    error "eco_metal: [$blocked_net getName] has [expr {[llength [$blocked_net getITerms]] - 1}] loads,\
        where the nor2 was expected alone"
}

# The call-off net, packet_abort: the inverse of the nand4 that takes the BIST request and the
# "no beat yet" net. It is driven by registers alone (request, port_count, in_packet, front).
set request_reg [only_inst {u_bist.request$*}]
set request_net [[$request_reg findITerm Q] getNet]
set abort_nand {}
foreach iterm [$request_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_nand4_* [master_of $inst]]} continue
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $untaken_net} {
            lappend abort_nand $inst
        }
    }
}
if {[llength $abort_nand] != 1} {
    error "eco_metal: [llength $abort_nand] nand4 cells take both the request and [$untaken_net getName]"
}
set abort_nand [lindex $abort_nand 0]
set abort_inverters {}
foreach iterm [[[$abort_nand findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
        lappend abort_inverters [$iterm getInst]
    }
}
if {[llength $abort_inverters] != 1} {
    error "eco_metal: [llength $abort_inverters] inverters after [$abort_nand getName], where one was expected"
}
set abort_driver [lindex $abort_inverters 0]
set abort_net [[$abort_driver findITerm Y] getNet]
set abort_starts [fanin_starts [pin_name [$abort_driver findITerm Y]]]
set expected_starts [lsort [concat [list [plain [$request_reg getName]] \
    [plain [[only_inst {u_input.in_packet$*}] getName]]] $port_count_cells [lmap bit {0 1 2} {
        plain [[only_inst "u_swap.front\\\[$bit\\\]\$*"] getName]}]]]
if {$abort_starts ne $expected_starts} {
    error "eco_metal: [$abort_net getName] starts at $abort_starts, not at $expected_starts"
}

# Slack through the nets that change, and on the port paths beside them, at 2.1. Each point is
# a label and its path selection, kept by name for the report on the final layout.
set ready_pin_name [pin_name $ready_pin]
set tready_d_name [pin_name [$tready_reg findITerm D]]
set request_clock_name [pin_name [$request_reg findITerm CLK]]
set timed_points [list \
    request_to_tready [list -from pin $request_clock_name -to pin $tready_d_name] \
    call_off_to_tready [list -through pin [pin_name [$abort_driver findITerm Y]] -to pin $tready_d_name] \
    call_off [list -through pin [pin_name [$abort_driver findITerm Y]]] \
    call_off_to_flag_gate [list -through pin [pin_name [$abort_driver findITerm Y]] \
        -to pin [pin_name [[only_inst {u_swap.u_flags_gate.u_cell}] findITerm GATE]]] \
    ready_term [list -through pin $ready_pin_name] \
    blocked_term [list -through pin [pin_name $blocked_pin]] \
    tready_input [list -to pin $tready_d_name] \
    s_axis_tready_output [list -to port s_axis_tready] \
    bist_en_input [list -from port bist_en]]
source $flow_dir/eco_metal_slack.tcl
set start_slack [slack_table $timed_points 1]

# 2.1 state: every cell and every wired net
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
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
                [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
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

# A spare is free while its output drives nothing and its inputs sit on ties.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [master_of [$driver getInst]]]} {
            return 0
        }
    }
    return 1
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# the free spare of a kind nearest to the cells that it will join, by Manhattan distance
proc nearest_spare {kind cells} {
    global block
    set x 0
    set y 0
    foreach inst $cells {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / double([llength $cells])}]
        set y [expr {$y + $cy / double([llength $cells])}]
    }
    set best ""
    foreach inst [$block getInsts] {
        if {![string match spare_*_${kind}_* [$inst getName]] || ![spare_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_metal: no free $kind spare"
    }
    return $best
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
# A net that loses a pin is routed anew. One that only gains a pin keeps its wires, and the
# router adds the branch.
set losing [dict create]
proc move_pin {iterm net} {
    global touched losing
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        dict set losing [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    $inst setDoNotTouch $keep
}
proc wire_spare {inst output inputs} {
    foreach {pin net} $inputs {
        move_pin [$inst findITerm $pin] $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm [find_or_create_net $output]
        }
    }
}

# The patch: one or2, with the call-off net beside the nor2's second term.
set or_spare [nearest_spare or2 [list $ready_source $abort_driver]]
set blocked_name [$blocked_net getName]
set hold_net [find_or_create_net tready_hold]
wire_spare $or_spare tready_hold [list A $blocked_net B $abort_net]
move_pin $blocked_pin $hold_net
set used_spares [list [list [$or_spare getName] [lindex [split [$or_spare getName] _] 1] \
    [master_of $or_spare] tready_hold "[plain $blocked_name] or packet_abort, into [pin_name $blocked_pin]"]]
check_cells
save_checkpoint eco_metal_1_patched

# Route: the nets that lost a pin and the new ones lose their wires, and every touched net is
# routed on Metal2 and Metal3 only. The call-off net keeps its wires, and the router adds the
# branch.
set touched_nets [lmap name [dict keys $touched] {$block findNet $name}]
set rerouted_nets {}
foreach net $touched_nets {
    if {[dict exists $losing [$net getName]] || ![dict exists $start_wires [$net getName]]} {
        lappend rerouted_nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set eco_layers Metal2-Metal3
set_net_routing -layers $eco_layers [get_nets [lmap net $touched_nets {$net getName}]]
global_route -end_incremental

# Fill comes out of the touched nets' guides, on the guide's layer and the routing layer below
# it, which the vias down reach. The router takes fill for fixed metal, and fill over the
# spares' pins shuts them off. Each window is laid again after routing.
set windows [dict create]
foreach net $touched_nets {
    foreach guide [$net getGuides] {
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
set branched {}
foreach name [dict keys $touched] {
    if {![dict exists $start_wires $name]} {
        lappend new_nets $name
    } elseif {[dict exists $losing $name]} {
        lappend rerouted $name
    } else {
        lappend branched $name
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
puts $report "Metal-only ECO of $top on the 2.1 layout"
puts $report ""
puts $report [format "%-34s %d" "spare cells used" [llength $used_spares]]
puts $report [format "%-34s %d" "cells added, removed, moved" 0]
puts $report [format "%-34s %d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-34s %d" "nets that keep wires, new branch" [llength $branched]]
puts $report [format "%-34s %d" "new nets" [llength $new_nets]]
puts $report [format "%-34s %s" "layers of the touched nets" $eco_layers]
puts $report [format "%-34s %d" "fill shapes taken out" [expr {$start_fill - [llength [$block getFills]]}]]
puts $report [format "%-34s %d" "router DRC violations" $drc_count]
puts $report [format "%-34s %d" "antenna violations" $antenna_count]
puts $report [format "%-34s %d" "wiring faults" $wiring_faults]
puts $report ""
puts $report "Spare cells used"
puts $report [format "  %-20s %-8s %-15s %-20s %s" spare cluster master "output net" function]
foreach row $used_spares {
    puts $report [format "  %-20s %-8s %-15s %-20s %s" {*}$row]
}
puts $report ""
puts $report "Nets tapped and pins moved"
puts $report "  [$abort_net getName] (packet_abort, from [$abort_driver getName]) to [$or_spare getName]/B"
puts $report "  [plain $blocked_name] to [$or_spare getName]/A"
puts $report "  [pin_name $blocked_pin] from [plain $blocked_name] to tready_hold"
puts $report ""
puts $report "Nets routed anew"
foreach name [lsort [concat $rerouted $new_nets]] {
    puts $report "  [plain $name]"
}
puts $report "Nets with a new branch"
foreach name [lsort $branched] {
    puts $report "  [plain $name]"
}
close $report

set handle [open $build_dir/slack_start.tsv w]
foreach row $start_slack {
    puts $handle [join $row "\t"]
}
close $handle
set handle [open $build_dir/timed_points.tcl w]
puts $handle [list set timed_points $timed_points]
close $handle

if {$drc_count || $antenna_count || $wiring_faults} {
    error "eco_metal: $drc_count router DRC violations, $antenna_count antenna violations and\
        $wiring_faults wiring faults after routing"
}

# The fill stage of the metal-only ECO follows on this database.
save_checkpoint 9_route
