# Hand-off views of the level's top from the final layout, one step a session
# VIEWS_STEP: abstract, scan, slow, typ, fast or constraints (with SIGNOFF_MODE func or shift)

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

# Scan inputs and output ports that a net reaches through buffers, delay cells and inverters,
# each with the number of inversions on the way. Repair puts inverter pairs into scan nets.
proc scan_reach {net} {
    set reached {}
    set pending [list $net 0]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {[dict exists $seen "[$net getName] $inverted"]} continue
        dict set seen "[$net getName] $inverted" 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend reached port [plain_name $bterm] $inverted
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend reached flop $inst $inverted
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output $inverted
                }
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {!$inverted}]
                }
            }
        }
    }
    return $reached
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [plain_name $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
        }
    }
    return -
}

# Whether a pin follows scan_en through buffers and an even number of inverters. The walk goes
# up the enable tree and keeps each net's inversion (or "none") in enable_nets.
proc on_scan_enable {iterm} {
    global enable_nets
    set net [$iterm getNet]
    set path {}
    set inversions 0
    while {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
        lappend path [$net getName] $inversions
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            incr inversions
        } else {
            set net NULL
        }
        if {[llength $path] > 64} {
            set net NULL
        }
    }
    set found [expr {$net eq "NULL" ? "none" : [dict get $enable_nets [$net getName]]}]
    foreach {name count} $path {
        dict set enable_nets $name [expr {$found eq "none" ? "none" : ($found + $inversions - $count) % 2}]
    }
    expr {$found ne "none" && ($found + $inversions) % 2 == 0}
}

# Port budgets count from the built tree. The SDC leaves out the driving cell, whose delay
# the timing model would count into every arc from clk.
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
        write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

        # The netlist with supplies is for LVS and power at the chip, the one without for
        # gate-level simulation with the kit's cell models, which have no supply pins.
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/$top.v
        write_verilog -remove_cells $fill_cells $views_dir/${top}_sim.v
    }
    scan {
        load_final ""
        set block [ord::get_db_block]
        set scan_masters [dict values $scan_swap]
        set enable_port [$block findBTerm scan_en]
        if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
            error "views: no net on scan_en"
        }
        set enable_nets [dict create [[$enable_port getNet] getName] 0]

        # Each chain is walked by connectivity from its scan_in port, one scan input at a time,
        # and must end on its own scan_out port.
        set rows {}
        set chained [dict create]
        set chain 0
        while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
            set net [$input getNet]
            set position 0
            while 1 {
                if {$net eq "NULL"} {
                    error "views: chain $chain is open after position [expr {$position - 1}]"
                }
                set flops {}
                set others {}
                set ending 0
                foreach {kind object inverted} [scan_reach $net] {
                    if {$kind eq "flop"} {
                        lappend flops $object
                        if {$inverted} {
                            lappend others "inverted into [plain_name $object]"
                        }
                    } elseif {$object eq "scan_out\[$chain\]"} {
                        set ending 1
                        if {$inverted} {
                            lappend others "inverted into $object"
                        }
                    } elseif {[string match scan_out* $object]} {
                        lappend others $object
                    }
                }
                if {[llength $flops] == 0 && $ending && ![llength $others]} break
                if {[llength $flops] != 1 || $ending || [llength $others]} {
                    error "views: chain $chain at position $position reaches [llength $flops] scan\
                        inputs[expr {$ending ? " and scan_out\[$chain\]" : ""}] [join $others {, }]"
                }
                set flop [lindex $flops 0]
                set name [plain_name $flop]
                set master [[$flop getMaster] getName]
                if {[dict exists $chained $name]} {
                    error "views: chain $chain loops back to $name at position $position"
                }
                if {$master ni $scan_masters} {
                    error "views: $name ($master) on chain $chain is not a scan flop"
                }
                if {![on_scan_enable [$flop findITerm SCE]]} {
                    error "views: the scan enable of $name does not come from scan_en"
                }
                dict set chained $name $chain
                set scan_net [[$flop findITerm SCD] getNet]
                lappend rows [list $chain $position $name $master SCD [plain_name $scan_net] \
                    [net_driver $scan_net]]
                set net [[$flop findITerm Q] getNet]
                incr position
            }
            if {$position == 0} {
                error "views: chain $chain has no flops"
            }
            incr chain
        }
        set chains $chain
        if {$chains == 0 || [$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
            error "views: $chains scan inputs against the scan outputs"
        }

        # Every scan flop is on a chain, but the spare flops, which stay off the chains until a
        # fix wires them in.
        set unchained {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $scan_masters
                    && ![string match spare_* [$inst getName]]
                    && ![dict exists $chained [plain_name $inst]]} {
                lappend unchained [plain_name $inst]
            }
        }
        if {[llength $unchained]} {
            error "views: [llength $unchained] scan flops on no chain, such as [lindex $unchained 0]"
        }

        set out [open $views_dir/${top}_scan.txt w]
        puts $out "# Scan chains of $top, written by flow/views.tcl (step scan) from final.odb"
        puts $out "# [llength $rows] flops in $chains chains. Position 0 takes scan_in\[chain\], the last\
            position drives scan_out\[chain\]."
        puts $out "# With scan_en and test_mode high, each rising edge of clk shifts one position\
            towards scan_out."
        set widths {5 8 4 4 3 3}
        foreach row $rows {
            foreach column {2 3 5} {
                lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
            }
        }
        set format [format "%%-%ds  %%-%ds  %%-%ds  %%-%ds  %%-%ds  %%-%ds  %%s" {*}$widths]
        puts $out [format $format chain position flop cell pin net driver]
        foreach row $rows {
            puts $out [format $format {*}$row]
        }
        close $out
        puts "views: [llength $rows] flops in $chains chains"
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

        write_corner_model $corner -library_name ${top}_$corner -cell_name $top \
            $views_dir/${top}_$corner.lib

        # figures of the session, for the integration notes
        set latest [find_timing_paths -to [all_outputs] -path_delay max]
        set earliest [find_timing_paths -to [all_outputs] -path_delay min]
        lassign [clock_arrivals $corner] registers srams
        lassign [spread $registers] register_min register_mean register_max
        lassign [spread $srams] sram_min sram_mean sram_max
        set report [open $views_dir/${top}_$corner.rpt w]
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
        set name [dict get [list func $top.sdc shift ${top}_shift.sdc] $mode]
        write_sdc -digits 4 $views_dir/$name
    }
    default {
        error "views: no step $step"
    }
}
