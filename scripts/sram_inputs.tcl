# Worst stage into each input pin of SRAMs 0 to 3 at the slow corner, on extracted parasitics
# Environment: SRAM_DB, SRAM_SPEF, SRAM_OUT

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/settings_backend.tcl

set thread_count 4
set ::clock_tree_built 1
read_views
read_db $::env(SRAM_DB)
read_constraints
set_propagated_clock [all_clocks]
set build_dir [file dirname [file normalize $::env(SRAM_OUT)]]
time_extracted $::env(SRAM_SPEF)

# One line a pin: the slowest stage of the worst path into it, from a driver's input to the next
# cell's input, with the driver, its cell and its load.
set out [open $::env(SRAM_OUT) w]
puts $out "sram\tpin\tdriver\tcell\tload_ff\tstage_ns\tslack_ns"
foreach index {0 1 2 3} {
    foreach pin [get_pins u_sram$index.u_macro/*] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        if {[string match */A_CLK $name]} continue
        set paths [find_timing_paths -through $pin -path_delay max -scene slow]
        if {![llength $paths]} continue
        set points [get_property [lindex $paths 0] points]
        set worst {"" "" 0.0 -1.0}
        for {set k 1} {$k < [llength $points] - 1} {incr k} {
            set driver_pin [get_property [lindex $points $k] pin]
            if {[get_property $driver_pin direction] ne "output"} continue
            if {[get_property $driver_pin is_port]} continue
            set stage [expr {[get_property [lindex $points $k+1] arrival] \
                - [get_property [lindex $points $k-1] arrival]}]
            if {$stage > [lindex $worst 3]} {
                set net [get_nets -of_objects $driver_pin]
                set worst [list [get_full_name $driver_pin] \
                    [get_property [get_cells -of_objects $driver_pin] ref_name] \
                    [expr {[get_property $net capacitance] * 1000.0}] $stage]
            }
        }
        if {[lindex $worst 3] < 0} continue
        puts $out [format "%d\t%s\t%s\t%s\t%.1f\t%.4f\t%.4f" $index [file tail $name] {*}$worst \
            [get_property [lindex $paths 0] slack]]
    }
}
close $out
