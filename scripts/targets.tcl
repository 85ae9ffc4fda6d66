# Outline and history-file figures of a placed or final database
# Environment: TARGETS_DB, TARGETS_OUT, and TARGETS_SPEF for a routed database.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set database $::env(TARGETS_DB)
set out_file $::env(TARGETS_OUT)
set spef ""
if {[info exists ::env(TARGETS_SPEF)]} {
    set spef $::env(TARGETS_SPEF)
}

# The layout runs use eight threads, and this report shares the machine with them.
set thread_count 4

# After the clock tree the SDC counts port budgets from the built tree.
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_views
read_db $database
read_constraints

# parasitics, each corner at sign-off's capacitance
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    set build_dir [file dirname [file normalize $out_file]]
    read_corner_spef $spef
} else {
    set_sram_clock_advance
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $out_file w]

proc figure {name value} {
    global figures
    puts $figures "$name $value"
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
figure database [file normalize $database]
figure parasitics [expr {$spef eq "" ? "placement estimate" : [file normalize $spef]}]
figure die_width_um [microns [$die dx]]
figure die_height_um [microns [$die dy]]
figure core_width_um [microns [$core dx]]
figure core_height_um [microns [$core dy]]

# cell areas, with the history file's named instances apart
set macro_area 0.0
set cell_area 0.0
set history_area 0.0
set history_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {sg13g2_fill*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match {u_history.*} [string map {\\ {}} [$inst getName]]]} {
        set history_area [expr {$history_area + $area}]
        incr history_count
    }
}
figure macro_area_um2 [format %.1f $macro_area]
figure cell_area_um2 [format %.1f $cell_area]
figure history_named_cells $history_count
figure history_named_area_um2 [format %.1f $history_area]

# Worst setup path from the history file's registers through its read ports into the
# combiners' metric registers. The names carry brackets, so the patterns start with a star.
set history_cells [get_cells -quiet {*u_history.*}]
set metric_cells [get_cells -quiet {*u_combiner.metric*}]
figure history_registers [llength $history_cells]
figure metric_registers [llength $metric_cells]
if {[llength $history_cells] && [llength $metric_cells]} {
    set paths [find_timing_paths -path_delay max -corner slow -from $history_cells \
        -to $metric_cells -group_path_count 1 -endpoint_path_count 1]
    figure history_read_paths [llength $paths]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        figure history_read_slack_ns [format %.3f [get_property $path slack]]
        figure history_read_start [get_full_name [get_property $path startpoint]]
        figure history_read_end [get_full_name [get_property $path endpoint]]
    }
}

close $figures
