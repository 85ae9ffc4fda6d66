# Metal fill of the metal-only ECO, laid again where the ECO took it out

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl
source $flow_dir/spare_check.tcl

set start_dir [file normalize $::env(ECO_START)]
set ::clock_tree_built 1
load_checkpoint 9_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The 1.1 layout's own fill rules, one file a layer, so that each window gets fill on its layer
# alone.
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
exec python3 - $start_dir/fill_rules.json $build_dir {*}$fill_layers << {
import json
import sys

rules = json.load(open(sys.argv[1]))
for name in sys.argv[3:]:
    layer_rules = dict(rules, layers={name: rules["layers"][name]})
    json.dump(layer_rules, open(f"{sys.argv[2]}/fill_rules_{name}.json", "w"), indent=2)
}

# Each window is the outline of a fill shape that the ECO took out. The fill around it was laid
# at its spacing from that outline, so new fill inside it keeps that spacing too.
proc fill_count {} {
    global block
    set count [dict create]
    foreach fill [$block getFills] {
        dict incr count [[$fill getTechLayer] getName]
    }
    return $count
}
set before [fill_count]
set taken [dict create]
set windows 0
set handle [open $build_dir/fill_windows.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] layer x0 y0 x1 y1
    if {$layer ni $fill_layers} {
        error "eco_metal_fill: a window on $layer, which the block does not fill"
    }
    density_fill -rules $build_dir/fill_rules_$layer.json -area [lmap value [list $x0 $y0 $x1 $y1] {
        expr {double($value) / $dbu}}]
    incr windows
    dict incr taken $layer
}
close $handle
set after [fill_count]

# checks
set faults {}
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
if {[dict exists $after TopMetal2]} {
    lappend faults "[dict get $after TopMetal2] fill shapes on TopMetal2"
}

set report [open $build_dir/fill.rpt w]
puts $report "Metal fill of $top, laid again in $windows windows of the metal-only ECO"
puts $report ""
puts $report [format "%-30s %d" "router DRC violations" $drc_count]
puts $report [format "%-30s %d" "full check violations" $check_count]
puts $report ""
puts $report [format "%-10s %10s %14s %14s" layer "taken out" "shapes before" "shapes after"]
foreach layer [concat $fill_layers TopMetal1 TopMetal2] {
    set counts {}
    foreach table [list $taken $before $after] {
        lappend counts [expr {[dict exists $table $layer] ? [dict get $table $layer] : 0}]
    }
    puts $report [format "%-10s %10d %14d %14d" $layer {*}$counts]
}
foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report

if {[llength $faults]} {
    error "eco_metal_fill: [join $faults {; }]"
}

save_checkpoint 10_fill
