# Nets with a slew over 1 ns at one saved stage

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/settings_backend.tcl

set stage $::env(SLEW_STAGE)
set slew_limit 1.0

if {$stage ne "6_placed"} {
    set ::clock_tree_built 1
}
load_checkpoint $stage
if {$stage eq "6_placed"} {
    set_sram_clock_advance
} else {
    set_propagated_clock [all_clocks]
}
if {$stage eq "8_grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Load pins only, clock pins aside: before the tree the clock net is one ideal net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets [dict create]
set slow_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[string match *CLK $name]} continue
    set slew [get_property -object_type pin $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    set location [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    lappend slow_pins [list $name $slew \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
set slow_pins [lsort -real -decreasing -index 1 $slow_pins]

set report [open $build_dir/slew_$stage.rpt w]
puts $report "Slew over $slew_limit ns at stage $stage of $top, worse corner"
puts $report ""
puts $report [format "%-30s %d" "nets" [dict size $nets]]
puts $report [format "%-30s %d" "load pins" [llength $slow_pins]]
puts $report ""
puts $report [format "%-60s %8s %9s %9s" pin "slew ns" "x um" "y um"]
foreach entry [lrange $slow_pins 0 19] {
    lassign $entry name slew x y
    puts $report [format "%-60s %8.3f %9.1f %9.1f" $name $slew $x $y]
}
close $report
