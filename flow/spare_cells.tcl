# Spare cells for metal-only fixes, sourced by the detailed placement stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# cluster content
set spare_mix {
    sg13g2_inv_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_sdfrbp_1 1
}
set spare_flop sg13g2_sdfrbp_1
# Every tie drives at most the Liberty's default_max_fanout, so a cluster needs several tie-lows.
set tie_fanout 8
set high_pins {RESET_B}
foreach {name count} [concat $spare_mix sg13g2_tielo 1 sg13g2_tiehi 1] {
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spare cells: $name is on the dont-use list"
        }
    }
    if {[$db findMaster $name] eq "NULL"} {
        error "spare cells: no master $name"
    }
}

# core, SRAMs and the main band between the SRAM rows
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_middle [expr {($core_y0 + $core_y1) / 2}]
set keepouts {}
set band_low $core_y0
set band_high $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $macro_halo}]
    set y0 [expr {[microns [$box yMin]] - $macro_halo}]
    set x1 [expr {[microns [$box xMax]] + $macro_halo}]
    set y1 [expr {[microns [$box yMax]] + $macro_halo}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {($y0 + $y1) / 2 < $core_middle} {
        set band_low [expr {max($band_low, $y1)}]
    } else {
        set band_high [expr {min($band_high, $y0)}]
    }
}
if {[llength $keepouts] == 0 || $band_high <= $band_low} {
    error "spare cells: no main band between the SRAM rows"
}

# Channels CN and CS and the north street are the partial blockages of placement. Each is grown by
# the capture strip, which the blockages leave open along the SRAM pin edges.
set channels 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $capture_strip}] \
        [expr {[microns [$box yMin]] - $capture_strip}] \
        [expr {[microns [$box xMax]] + $capture_strip}] \
        [expr {[microns [$box yMax]] + $capture_strip}]]
    incr channels
}
if {$channels == 0} {
    error "spare cells: no channel blockages in the layout"
}

# A pin zone along each edge with pins covers the span of the pins and their corner clearance,
# and reaches this far into the core. The port buffers stand within 50 um of the core edge.
set pin_zone_depth 60.0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        error "spare cells: pin [$bterm getName] is not on the die edge"
    }
    if {$side in {west east}} {
        set span [list [microns [$box yMin]] [microns [$box yMax]]]
    } else {
        set span [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    if {[info exists pin_span($side)]} {
        lassign $pin_span($side) low high
        set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
    }
    set pin_span($side) $span
}
foreach side [array names pin_span] {
    lassign $pin_span($side) low high
    set low [expr {$low - $pin_edge_clearance}]
    set high [expr {$high + $pin_edge_clearance}]
    switch $side {
        west {
            set zone [list [microns [$die xMin]] $low [expr {$core_x0 + $pin_zone_depth}] $high]
        }
        east {
            set zone [list [expr {$core_x1 - $pin_zone_depth}] $low [microns [$die xMax]] $high]
        }
        south {
            set zone [list $low [microns [$die yMin]] $high [expr {$core_y0 + $pin_zone_depth}]]
        }
        north {
            set zone [list $low [expr {$core_y1 - $pin_zone_depth}] $high [microns [$die yMax]]]
        }
    }
    lappend keepouts $zone
}

# A cluster needs this much room around its point, clear of every keep-out.
set cluster_reach 20.0
proc cluster_fits {x y} {
    global cluster_reach keepouts core_x0 core_y0 core_x1 core_y1
    set x0 [expr {$x - $cluster_reach}]
    set y0 [expr {$y - $cluster_reach}]
    set x1 [expr {$x + $cluster_reach}]
    set y1 [expr {$y + $cluster_reach}]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        return 0
    }
    foreach box $keepouts {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} {
            return 0
        }
    }
    return 1
}

# Registers of the control units, by name prefix. Cells that are not placed yet do not count.
set control_units {u_input u_swap u_detector u_lock u_report}
foreach unit $control_units {
    set registers($unit) {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {$unit ni $control_units || $name eq $unit || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend registers($unit) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach unit $control_units {
    if {[llength $registers($unit)] == 0} {
        error "spare cells: no instance of $unit in the layout"
    }
}

# The grid has seven columns across the core and two rows in the main band. A point of the grid
# at half that pitch also gets a cluster where the cell of that size around it holds 5% of the
# registers of one control unit.
set columns 7
set band_rows 2
set control_share 0.05
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($band_high - $band_low) / $band_rows}]
set origin_x [expr {$core_x0 + $pitch_x / 2}]
set origin_y [expr {$band_low + $pitch_y / 2}]
set step_x [expr {$pitch_x / 2}]
set step_y [expr {$pitch_y / 2}]
set points {}
set grid_count 0
set control_count 0
for {set i [expr {int(ceil(($core_x0 - $origin_x) / $step_x))}]} \
        {$origin_x + $i * $step_x <= $core_x1} {incr i} {
    for {set j [expr {int(ceil(($core_y0 - $origin_y) / $step_y))}]} \
            {$origin_y + $j * $step_y <= $core_y1} {incr j} {
        set x [expr {$origin_x + $i * $step_x}]
        set y [expr {$origin_y + $j * $step_y}]
        if {![cluster_fits $x $y]} continue
        if {$i % 2 == 0 && $j % 2 == 0} {
            lappend points [list $x $y]
            incr grid_count
            continue
        }
        foreach unit $control_units {
            set inside 0
            foreach point $registers($unit) {
                lassign $point register_x register_y
                if {abs($register_x - $x) <= $step_x / 2 && abs($register_y - $y) <= $step_y / 2} {
                    incr inside
                }
            }
            if {$inside >= $control_share * [llength $registers($unit)]} {
                lappend points [list $x $y]
                incr control_count
                break
            }
        }
    }
}
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]

# row orientation by height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

# Cells of a cluster, the ties last. One tie-low serves every run of tie_fanout low inputs.
set cluster_cells {}
foreach {name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells $name $index
    }
}
set low_pins 0
foreach {name index} $cluster_cells {
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni $high_pins} {
            incr low_pins
        }
    }
}
set tie_lows [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $tie_lows} {incr index} {
    lappend cluster_cells sg13g2_tielo $index
}
lappend cluster_cells sg13g2_tiehi 0

# The cells start in three rows around the point, widest first into the shortest row, and
# detailed placement then legalizes them among the locked base cells.
set by_width {}
foreach {name index} $cluster_cells {
    lappend by_width [list $name $index [[$db findMaster $name] getWidth]]
}
set row_cells {{} {} {}}
set row_widths {0 0 0}
foreach cell [lsort -integer -decreasing -index 2 $by_width] {
    set shortest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}

proc spare_name {cluster master index} {
    regsub {^sg13g2_} $master {} kind
    regsub {_1$} $kind {} kind
    format "spare_c%02d_%s_%d" $cluster $kind $index
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set created {}
set gates {}
set area 0.0
set cluster 0
foreach point $points {
    lassign $point x y
    set center_site [expr {round(($x * $dbu - [$core xMin]) / $site_width)}]
    set center_x [expr {[$core xMin] + $center_site * $site_width}]
    set center_row [expr {round(($y * $dbu - [$core yMin]) / $row_height)}]

    set low_nets {}
    for {set index 0} {$index < $tie_lows} {incr index} {
        lappend low_nets [odb::dbNet_create $block [format "spare_c%02d_low_%d" $cluster $index]]
    }
    set high_net [odb::dbNet_create $block [format "spare_c%02d_high_0" $cluster]]
    set low_loads 0

    foreach cells $row_cells width $row_widths offset {-1 0 1} {
        set row_y [expr {[$core yMin] + ($center_row + $offset) * $row_height}]
        if {![info exists row_orient($row_y)]} {
            error "spare cells: no row at y [microns $row_y] for cluster $cluster"
        }
        set cursor [expr {$center_x - $width / 2 / $site_width * $site_width}]
        foreach cell $cells {
            lassign $cell master_name index
            set master [$db findMaster $master_name]
            set name [spare_name $cluster $master_name $index]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "spare cells: could not create $name"
            }
            $inst setOrient $row_orient($row_y)
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            lappend created $inst
            if {$master_name ne $spare_flop} {
                lappend gates $name
            }
            set instances($master_name,$index) $inst
        }
    }

    # supplies and ties
    foreach {master_name index} $cluster_cells {
        set inst $instances($master_name,$index)
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            switch [$mterm getSigType] {
                POWER {
                    $iterm connect $vdd
                    $iterm setSpecial
                    continue
                }
                GROUND {
                    $iterm connect $vss
                    $iterm setSpecial
                    continue
                }
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$master_name eq "sg13g2_tielo"} {
                    $iterm connect [lindex $low_nets $index]
                } elseif {$master_name eq "sg13g2_tiehi"} {
                    $iterm connect $high_net
                }
            } elseif {[$mterm getName] in $high_pins} {
                $iterm connect $high_net
            } else {
                $iterm connect [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
                incr low_loads
            }
        }
    }
    incr cluster
}

# The flops are left free, because the clock tree builder stops on a dont_touch register.
set_dont_touch [get_cells $gates]
foreach inst $created {
    if {[$inst getName] in $gates && ![$inst isDoNotTouch]} {
        error "spare cells: [$inst getName] is not dont_touch"
    }
}

puts [format "spare cells: %d clusters (%d on the grid, %d near the control units), %d cells of\
    %.1f um2, grid %.2f x %.2f um" $cluster $grid_count $control_count [llength $created] $area \
    $pitch_x $pitch_y]
