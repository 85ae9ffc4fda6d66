# Hand-off views of hsync from the final layout, one step a session
# VIEWS_STEP: abstract, slow, typ, fast or constraints (with SIGNOFF_MODE func or shift)

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/settings_backend.tcl

# The views share the machine with sign-off runs.
set thread_count 4

set step $::env(VIEWS_STEP)
set views_dir $root_dir/build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir [file normalize $::env(VIEWS_DIR)]
}
file mkdir $views_dir

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# The extraction rules are nominal. Sign-off scales their capacitance by 1.12 for the slow
# corner and 0.88 for the fast one, and the views do the same.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Copy of a SPEF whose capacitance unit is scaled, which scales every capacitance in it
proc scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        error "views: no *C_UNIT line in $source"
    }
    fcopy $in $out
    close $in
    close $out
}

proc load_final {corner} {
    global tech_lef cell_lef sram_lef corner_libs thread_count build_dir
    set_thread_count $thread_count
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {$corner ne ""} {
        define_corners $corner
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/final.odb
}

# Port budgets count from the built tree. The SDC leaves out the driving cell, whose delay
# write_timing_model would count into every arc from clk.
proc read_view_constraints {} {
    global sdc_file
    set ::hsync_views 1
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

switch -- $step {
    abstract {
        load_final ""
        write_abstract_lef -bloat_occupied_layers $views_dir/hsync.lef

        # The netlist with supplies is for LVS and power at the chip, the one without for
        # gate-level simulation with the kit's cell models, which have no supply pins.
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/hsync.v
        write_verilog -remove_cells $fill_cells $views_dir/hsync_sim.v
    }
    slow - typ - fast {
        if {$mode ne "func"} {
            error "views: the timing views are written in mode func, not $mode"
        }
        set corner $step
        load_final $corner
        read_view_constraints

        # parasitics
        set spef $views_dir/parasitics_$corner.spef
        scaled_spef $build_dir/final.spef $spef [dict get $capacitance_scale $corner]
        read_spef -corner $corner $spef
        file delete $spef

        write_timing_model -corner $corner -library_name hsync_$corner -cell_name hsync \
            $views_dir/hsync_$corner.lib

        # figures of the session, for the integration notes
        set latest [find_timing_paths -to [all_outputs] -path_delay max]
        set earliest [find_timing_paths -to [all_outputs] -path_delay min]
        lassign [clock_arrivals $corner] registers srams
        lassign [spread $registers] register_min register_mean register_max
        lassign [spread $srams] sram_min sram_mean sram_max
        set report [open $views_dir/hsync_$corner.rpt w]
        puts $report [format "%-36s %s" corner $corner]
        puts $report [format "%-36s %s" "capacitance scale" [dict get $capacitance_scale $corner]]
        puts $report [format "%-36s %s" "setup slack (ns)" [worst_slack $corner max]]
        puts $report [format "%-36s %s" "hold slack (ns)" [worst_slack $corner min]]
        puts $report [format "%-36s %.3f %.3f" "clock to output min max" \
            [get_property $earliest arrival] [get_property $latest arrival]]
        puts $report [format "%-36s %.3f %.3f %.3f" "register clock arrival min mean max" \
            $register_min $register_mean $register_max]
        puts $report [format "%-36s %.3f %.3f %.3f" "SRAM clock arrival min mean max" \
            $sram_min $sram_mean $sram_max]
        puts $report [format "%-36s %.3f %.3f" "SRAM advance min max" \
            [expr {$register_mean - $sram_max}] [expr {$register_mean - $sram_min}]]
        close $report
    }
    constraints {
        load_final typ
        read_view_constraints
        read_spef -corner typ $build_dir/final.spef
        set name [dict get {func hsync.sdc shift hsync_shift.sdc} $mode]
        write_sdc -digits 4 $views_dir/$name
    }
    default {
        error "views: no step $step"
    }
}
