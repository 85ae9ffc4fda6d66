# Filler cells and metal fill

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

set ::clock_tree_built 1
load_checkpoint 9_route

# Plain fill only: the kit's decap cells break M1.b.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Fill rules, a copy of the platform's made at run time. TopMetal2 is left out because it
# belongs to the chip. The platform's shapes on Metal1 to Metal5 (2 x 5 um, 1.2 um apart and
# 1.0 um from wires) reach only 23 to 30% on Metal2 to Metal5 and next to nothing on Metal1,
# against the 35% of the global rules. The copy tries shapes from 5 x 5 um down to the kit's
# 1 um minimum width of fill, lying and standing, 0.5 um apart and 0.45 um from wires (the kit's
# minimum is 0.42 for both). At 0.6 um from wires the compact outline, with less free room than
# 2.x, kept Metal2 at 32.5% and Metal3 at 34.4%. Fill near the wires of a net with a non-default
# rule is taken out again below, so that it keeps that rule's 0.56 um spacing.
set fill_clearance 0.45
set ndr_clearance 0.6
set fill_rules $build_dir/fill_rules.json
exec python3 - $platform/fill.json $fill_rules $fill_clearance << {
import json
import sys

rules = json.load(open(sys.argv[1]))
clearance = float(sys.argv[3])
del rules["layers"]["TopMetal2"]
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    rules["layers"][name]["non-opc"].update(
        width=[5.0, 5.0, 3.0, 5.0, 2.0, 5.0, 1.0, 3.0, 3.0, 1.0, 2.0, 2.0, 1.0, 1.0],
        height=[5.0, 3.0, 5.0, 2.0, 5.0, 1.0, 5.0, 3.0, 1.0, 3.0, 2.0, 1.0, 2.0, 1.0],
        space_to_fill=0.5, space_to_non_fill=clearance)
json.dump(rules, open(sys.argv[2], "w"), indent=2)
}

# By default the tool fills the core alone, which left the band between the rows and the die
# edge bare on every layer. The whole die is filled, and fill keeps its clearance from the edge
# too, so that the chip's metal may come up to the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
density_fill -rules $fill_rules -area [list \
    [expr {double([$die xMin]) / $dbu + $fill_clearance}] \
    [expr {double([$die yMin]) / $dbu + $fill_clearance}] \
    [expr {double([$die xMax]) / $dbu - $fill_clearance}] \
    [expr {double([$die yMax]) / $dbu - $fill_clearance}]]

# On Metal1 to Metal4 the SRAM layouts reach their outline, so fill keeps the same clearance from
# each macro's box, whatever the LEF's obstructions hold. The placement halo around them is
# filled: it carries only the wires to their pins, which fill keeps clear of anyway. Their
# layouts have no Metal5 or TopMetal1, so fill may cover them there between the grid's straps:
# Metal5 reaches the kit's 35% only so.
set margin [expr {round($fill_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set macro_layers {Metal1 Metal2 Metal3 Metal4}

# wires of the nets with a non-default rule, by layer and 50 um bin
set bin [expr {50 * $dbu}]
set ndr_margin [expr {round($ndr_clearance * $dbu)}]
array set ndr_shapes {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set box [list [expr {[$shape xMin] - $ndr_margin}] [expr {[$shape yMin] - $ndr_margin}] \
            [expr {[$shape xMax] + $ndr_margin}] [expr {[$shape yMax] + $ndr_margin}]]
        # A via's pads lie on the layers below and above it; its box covers both.
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
                for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
                    lappend ndr_shapes($layer,$x,$y) $box
                }
            }
        }
    }
}
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer [concat $fill_layers TopMetal2] {
    set fill_count($layer) 0
    set fill_area($layer) 0.0
}
set ndr_removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    set inside 0
    foreach keepout [expr {$layer in $macro_layers ? $keepouts : {}}] {
        lassign $keepout x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        foreach x [lsort -unique [list [expr {[$rect xMin] / $bin}] [expr {[$rect xMax] / $bin}]]] {
            foreach y [lsort -unique [list [expr {[$rect yMin] / $bin}] [expr {[$rect yMax] / $bin}]]] {
                if {![info exists ndr_shapes($layer,$x,$y)]} continue
                foreach keepout $ndr_shapes($layer,$x,$y) {
                    lassign $keepout x0 y0 x1 y1
                    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                        set inside 1
                    }
                }
            }
        }
        if {$inside} {
            incr ndr_removed
        }
    }
    if {$inside} {
        odb::dbFill_destroy $fill
        continue
    }
    incr fill_count($layer)
    set fill_area($layer) [expr {$fill_area($layer) + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
}

# checks
set faults {}
foreach layer $fill_layers {
    if {$fill_count($layer) == 0} {
        lappend faults "no fill on $layer"
    }
}
if {$fill_count(TopMetal2)} {
    lappend faults "$fill_count(TopMetal2) fill shapes on TopMetal2"
}
router_check $build_dir/fill_drc.rpt
set drc_count [marker_count $build_dir/fill_drc.rpt]
if {$drc_count} {
    lappend faults "$drc_count router DRC violations"
}
# The router's check leaves out spacing between fill and supply wires, which the full check
# lists.
drt::check_drc -output_file $build_dir/fill_check_drc.rpt
set check_count [marker_count $build_dir/fill_check_drc.rpt]
if {$check_count} {
    lappend faults "$check_count violations in the full check"
}

set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set report [open $build_dir/fill.rpt w]
puts $report "Metal fill of $top"
puts $report ""
puts $report [format "%-30s %d" "router DRC violations" $drc_count]
puts $report [format "%-30s %d" "full check violations" $check_count]
puts $report [format "%-30s %d" "fill in non-default spacing" $ndr_removed]
puts $report ""
puts $report [format "%-10s %8s %12s %14s" layer shapes "area (um2)" "die share (%)"]
foreach layer [concat $fill_layers TopMetal2] {
    puts $report [format "%-10s %8d %12.0f %14.2f" $layer $fill_count($layer) $fill_area($layer) \
        [expr {100.0 * $fill_area($layer) / $die_area}]]
}
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report

if {[llength $faults]} {
    error "fill: [join $faults {; }]"
}

save_checkpoint 10_fill
