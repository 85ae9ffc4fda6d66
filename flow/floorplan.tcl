# Floorplan of hsync

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $synth_netlist
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area, with every flop counted as its scan twin
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_swap $name]} {
        set master [$db findMaster [dict get $scan_swap $name]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
}

# the level's core against the utilization formula, on the site and row grid
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set formula_width [expr {sqrt($core_needed * $aspect_ratio)}]
set formula_height [expr {$formula_width / $aspect_ratio}]

# the core must hold two SRAMs a row with a street, and the four rows with their channels
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set street [expr {$core_width - 2 * $sram_width}]
set band [expr {$core_height - 4 * $sram_height - $channel_north - $channel_south}]
if {$street < $street_min || $band < $band_min} {
    error [format "floorplan: a core of %.1f x %.1f um leaves a street of %.1f um and a band of %.1f um" \
        $core_width $core_height $street $band]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]

# The die keeps the chip's 3:2 slot within 1% (2.x: 1.488) and the level's area.
set die_area [expr {$die_x1 * $die_y1}]
if {abs($die_x1 / $die_y1 / $aspect_ratio - 1) > 0.01} {
    error [format "floorplan: die %.2f x %.2f um is not %.2f:1" $die_x1 $die_y1 $aspect_ratio]
}
if {$die_area_max ne "" && $die_area > $die_area_max} {
    error [format "floorplan: die of %.0f um2 over the level's %.0f um2" $die_area $die_area_max]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs, found by master and sorted by the last number in their instance names
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(\d+)\D*$} $name -> index]} {
        error "floorplan: no index in SRAM instance $name"
    }
    lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
set indexes [lmap entry $srams {lindex $entry 0}]
set srams [lmap entry $srams {lindex $entry 1}]
if {$indexes ne {0 1 2 3 4 5 6}} {
    error "floorplan: expected SRAMs 0 to 6, found $indexes"
}

# Lower left corners on the row and site grid. N1 and N2 face their pins south, S2 and S1 north.
proc grid_below {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
proc grid_above {value origin pitch} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}
set west_x $core_x0
set east_x [grid_below [expr {$core_x1 - $sram_width}] $core_x0 $site_width]
set north1_y [grid_below [expr {$core_y1 - $sram_height}] $core_y0 $row_height]
set north2_y [grid_below [expr {$north1_y - $channel_north - $sram_height}] $core_y0 $row_height]
set south1_y $core_y0
set south2_y [grid_above [expr {$core_y0 + $sram_height + $channel_south}] $core_y0 $row_height]

set plan [list \
    0 $west_x $north1_y R0 \
    1 $east_x $north1_y R0 \
    2 $west_x $north2_y R0 \
    3 $east_x $north2_y R0 \
    4 $west_x $south2_y MX \
    5 $west_x $south1_y MX \
    6 $east_x $south1_y MX]
foreach {index x y orient} $plan {
    set inst [lindex $srams $index]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# halos: no rows within them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Where the level says so, no signal routes in the die margins beside rows N1 and N2. Routes of
# SRAM 1 that skirted row N2 there overflowed the 10 um of tracks.
if {$margins_blocked} {
    set tech [ord::get_db_tech]
    foreach {index x y orient} [lrange $plan 0 15] {
        set box [[lindex $srams $index] getBBox]
        set y0 [expr {[$box yMin] - round($macro_halo * $dbu)}]
        set y1 [expr {[$box yMax] + round($macro_halo * $dbu)}]
        set strips {}
        if {[$box xMin] == round($core_x0 * $dbu)} {
            lappend strips [list 0 [$box xMin]]
        }
        if {[$box xMax] >= round(($core_x1 - $site_width) * $dbu)} {
            lappend strips [list [$box xMax] [expr {round($die_x1 * $dbu)}]]
        }
        foreach strip $strips {
            foreach layer {Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $strip 0] $y0 \
                    [lindex $strip 1] $y1
            }
        }
    }
}

# Pins come from the level's table, supply pins with the grid.
set pin_table [open $flow_dir/$pins_table]
set placed_pins {}
foreach line [split [read $pin_table] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line "\t"] kind name direction use layer x0 y0 x1 y1
    if {$kind ne "pin" || $use ne "SIGNAL"} continue
    if {$name in $placed_pins} {
        error "floorplan: pin $name has more than one shape in the table"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend placed_pins $name
}
close $pin_table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed_pins} {
        error "floorplan: port [$bterm getName] has no place in the pin table"
    }
}

# report
set report [open $build_dir/floorplan.rpt w]
puts $report "Floorplan of $top"
puts $report ""
puts $report [format "%-44s %12d" "standard cells" $cell_count]
puts $report [format "%-44s %12d" "flops, counted as scan flops" $flop_count]
puts $report [format "%-44s %12.0f" "standard-cell area, scan-inserted (um2)" $cell_area]
puts $report [format "%-44s %12.0f" "macro area, [llength $srams] SRAMs (um2)" $macro_area]
puts $report [format "%-44s %12.3f" "target starting utilization" $target_utilization]
puts $report [format "%-44s %12.0f" "core area by the formula (um2)" $core_needed]
puts $report [format "%-44s %6.1f x %6.1f" "core by the formula (um)" $formula_width $formula_height]
puts $report [format "%-44s %12s" "level" $level]
puts $report [format "%-44s %7.2f x %7.2f" "core (um)" $core_width $core_height]
puts $report [format "%-44s %7.2f x %7.2f" "die (um)" $die_x1 $die_y1]
puts $report [format "%-44s %12.0f" "die area (um2)" $die_area]
puts $report [format "%-44s %12s" "pins table" $pins_table]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "%-44s %12.3f" "starting utilization" $utilization]
puts $report [format "%-44s %12.1f" "street between SRAMs (um)" [expr {$east_x - $west_x - $sram_width}]]
puts $report [format "%-44s %12.1f" "main band height (um)" [expr {$north2_y - $south2_y - $sram_height}]]
puts $report ""
puts $report "SRAM  instance                                  x        y  orient"
foreach inst $srams index {0 1 2 3 4 5 6} {
    set box [$inst getBBox]
    puts $report [format "%4d  %-36s %8.2f %8.2f  %s" $index [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $report

save_checkpoint 1_floorplan
