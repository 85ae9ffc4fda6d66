# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 3_pdn
set_sram_clock_advance
set_routing_layers -signal $signal_layers

# input buffers; the outputs and scan ports get theirs after stitching
buffer_ports -inputs

# SRAM outlines and the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outlines [sram_outlines]
lassign [dict get $outlines 0] - north1_y0 north1_x1 -
lassign [dict get $outlines 1] north1_x0
lassign [dict get $outlines 2] - north2_y0 - north2_y1
lassign [dict get $outlines 4] - south2_y0 south2_x1 -
lassign [dict get $outlines 5] - - - south1_y1
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Channel blockages, clear of the strips along the pin edges of SRAMs 0, 1 and 5. Where the
# level closes the channels, the strips are blocked too and only the read-data registers go into
# them.
set strip_north [expr {$north1_y0 - $macro_halo - $capture_strip}]
set strip_south [expr {$south1_y1 + $macro_halo + $capture_strip}]
set street_x0 [expr {$north1_x1 + $macro_halo}]
set street_x1 [expr {$north1_x0 - $macro_halo}]
set north_regions [list \
    [list $core_x0 [expr {$north2_y1 + $macro_halo}] $core_x1 $strip_north] \
    [list $street_x0 $north2_y0 $street_x1 [expr {$north2_y1 + $macro_halo}]] \
    [list $street_x0 [expr {$north1_y0 - $macro_halo}] $street_x1 $core_y1]]
set south_region [list $core_x0 $strip_south [expr {$south2_x1 + $macro_halo}] \
    [expr {$south2_y0 - $macro_halo}]]
if {$channels_closed} {
    lappend north_regions [list $core_x0 $strip_north $core_x1 [expr {$north1_y0 - $macro_halo}]]
    lset south_region 1 [expr {$south1_y1 + $macro_halo}]
    foreach region [concat $north_regions [list $south_region]] {
        create_blockage -region $region -soft
    }
} else {
    foreach region [concat $north_regions [list $south_region]] {
        create_blockage -region $region -max_density $channel_density
    }
}
if {$south_street_density ne ""} {
    create_blockage -max_density $south_street_density -region [south_street_region]
}

# Where the channels are closed, the read-data registers of SRAMs 0, 1 and 5 stand in their strips below
# their A_DOUT pins before global placement, so that the placer's repairs see them there. Placed
# among the lanes first and moved afterwards, they left their read-data buffers south of row N2
# and crossed the north street twice a bit.
proc read_data_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_sram(\d)\.read_data\[(\d+)\]} $name -> index bit]} {
            lappend registers [list $index $inst]
        }
    }
    return $registers
}
proc pin_x {inst} {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x
            if {$found} {
                return $x
            }
        }
    }
    return {}
}
set strips [dict create \
    0 [expr {$north1_y0 - $macro_halo - $capture_strip / 2}] \
    1 [expr {$north1_y0 - $macro_halo - $capture_strip / 2}] \
    5 [expr {$south1_y1 + $macro_halo + $capture_strip / 2}]]
set preplaced {}
if {$channels_closed} {
    foreach entry [read_data_registers $block] {
        lassign $entry index inst
        if {![dict exists $strips $index]} continue
        set x [pin_x $inst]
        if {$x eq ""} {
            error "place: no SRAM pin on the D net of [$inst getName]"
        }
        set box [$inst getBBox]
        set middle [expr {round([dict get $strips $index] * $dbu)}]
        $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$middle - [$box dy] / 2}]
        $inst setPlacementStatus FIRM
        lappend preplaced $inst
    }
    puts "place: [llength $preplaced] read-data registers placed in their strips"
}

global_placement -timing_driven -density $place_density
foreach inst $preplaced {
    $inst setPlacementStatus PLACED
}

# The read-data registers of SRAMs 0, 1 and 5 belong in the strip along their SRAM's pin edge.
# Timing-driven placement took 18 of SRAM 1's south of SRAM 3, and their inputs then ran round it
# at the east edge, the worst overflow of run 08. Any that lies outside goes back below its
# A_DOUT pin, and detailed placement legalizes it.
set moved 0
foreach entry [read_data_registers $block] {
    lassign $entry index inst
    if {![dict exists $strips $index]} continue
    set middle [expr {round([dict get $strips $index] * $dbu)}]
    set reach [expr {round($capture_strip / 2 * $dbu)}]
    set box [$inst getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) <= $reach} continue
    set x [pin_x $inst]
    if {$x eq ""} {
        set x [$box xMin]
    } else {
        set x [expr {$x - [$box dx] / 2}]
    }
    $inst setLocation $x [expr {$middle - [$box dy] / 2}]
    incr moved
}
puts "place: $moved read-data registers moved into their strips"

save_checkpoint 4_global
