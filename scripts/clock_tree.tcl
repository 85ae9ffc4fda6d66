# Clock tree of the final layout at one corner and mode, on its extracted parasitics
# Environment: CLOCK_CORNER (slow, typ or fast), CLOCK_MODE (func or shift), CLOCK_OUT, CLOCK_SPOIL

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/settings_backend.tcl

set thread_count 4

if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni [dict keys $corner_libs]} {
    error "clock_tree: CLOCK_CORNER must be one of [dict keys $corner_libs]"
}
set corner $::env(CLOCK_CORNER)
set mode func
if {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) ne ""} {
    set mode $::env(CLOCK_MODE)
}
set ::env(SIGNOFF_MODE) $mode
set out_dir $build_dir
if {[info exists ::env(CLOCK_OUT)] && $::env(CLOCK_OUT) ne ""} {
    set out_dir [file normalize $::env(CLOCK_OUT)]
}
file mkdir $out_dir
set spoil ""
set spoil_note ""
if {[info exists ::env(CLOCK_SPOIL)]} {
    set spoil $::env(CLOCK_SPOIL)
}
if {$spoil ni {"" reach tree slew liberty sdc advance}} {
    error "clock_tree: no spoil $spoil"
}

# The sign-off's limit on clock-pin slew, which it judges at the typical corner only
set clock_pin_slew_limit 0.150

# One corner in the session. With several loaded, some clock latencies take another corner's
# figures.
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
set libs [dict get $corner_libs $corner]

# The Liberty spoil reads a run-time copy of the SRAM view whose A_CLK limit lies under the slew
# that the tree gives it.
if {$spoil eq "liberty"} {
    set index [lsearch -glob $libs *$sram_master*]
    set handle [open [lindex $libs $index]]
    set text [read $handle]
    close $handle
    set start [string first "pin(A_CLK)" $text]
    if {$start < 0 || ![regexp -indices -start $start {max_transition\s*:\s*"?([0-9.]+)} $text -> value]} {
        error "clock_tree: no A_CLK max_transition in [lindex $libs $index]"
    }
    set old_limit [string range $text {*}$value]
    set text [string replace $text {*}$value 0.02]
    set copy $out_dir/sram_[pid]_$corner.lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lset libs $index $copy
    set spoil_note "A_CLK max_transition $old_limit ns set to 0.02 ns in a copy of the SRAM view"
}
foreach lib $libs {
    read_liberty -corner $corner $lib
}
if {$spoil eq "liberty"} {
    file delete $copy
}
set database $build_dir/final.odb
if {![file exists $database]} {
    error "clock_tree: no database at $database"
}
if {[catch {read_db $database} message]} {
    error "clock_tree: cannot read the database $database: $message"
}
if {[ord::get_db_block] eq "NULL"} {
    error "clock_tree: $database holds no block"
}

# Parasitics and constraints as the flow times them: the nominal SPEF at the corner's
# capacitance, read again after the constraints, whose port budgets follow the extracted tree.
set spef $build_dir/final.spef
if {![file exists $spef]} {
    error "clock_tree: no parasitics at $spef"
}
set scale [dict get $capacitance_scale $corner]
set spef_copy $build_dir/parasitics_[pid]_$corner.spef
set ::clock_tree_built 1
set failed [catch {
    scaled_spef $spef $spef_copy $scale
    read_spef -corner $corner $spef_copy
    read_sdc $sdc_file
    read_spef -corner $corner $spef_copy
} message]
file delete -force $spef_copy
if {$failed} {
    error "clock_tree: cannot read the parasitics or the constraints: $message"
}
set_propagated_clock [all_clocks]

# Outputs that drive nothing, those of the spare cells among them, have no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "clock_tree: no annotation count after reading $spef"
}
set unannotated 0
set open_outputs 0
set section [lindex [split $text "\n"] 0]
foreach line [split $text "\n"] {
    if {[string match "Found * unannotated drivers*" $line]} {
        set section unannotated
        continue
    }
    if {[string match "Found *" $line]} {
        set section other
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] +
            [llength [get_ports -quiet -of_objects $net]] <= 1)} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
if {$unannotated + $open_outputs != $listed} {
    error "clock_tree: $listed unannotated drivers reported, [expr {$unannotated + $open_outputs}] read"
}
if {$unannotated || $partial} {
    error "clock_tree: $unannotated drivers without parasitics and $partial with some, from $spef"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1 || [llength [get_property $clock sources]] != 1
        || [get_full_name [get_property $clock sources]] ne "clk"} {
    error "clock_tree: the constraints $sdc_file define no clock clk on the clk port in mode $mode"
}
set period [get_property $clock period]
set port_net [get_nets -of_objects [get_ports clk]]

set sram_pins [get_pins -quiet */A_CLK]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[string match */A_CLK [get_full_name $pin]]} continue
    # spare flops have CLK tied low and no clock by design
    if {[string match spare_* [get_full_name $pin]]} continue
    lappend register_pins $pin
}
if {![llength $register_pins] || ![llength $sram_pins]} {
    error "clock_tree: [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
}
set register_pins [sta::sort_by_full_name $register_pins]
set sram_pins [sta::sort_by_full_name $sram_pins]

# Spoils, on the database in memory only, each to be failed by one check
switch -- $spoil {
    reach {
        set pin [lindex $register_pins 0]
        set net [get_full_name [get_nets -of_objects $pin]]
        [sta::sta_to_db_pin $pin] disconnect
        set spoil_note "[get_full_name $pin] taken off $net"
    }
    tree {
        set pin [lindex $register_pins end]
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $port_net]
        set spoil_note "[get_full_name $pin] moved onto the net of the clk port"
    }
    slew {
        # The two leaf nets with the most load are joined behind the first one's buffer, resized
        # to sg13g2_buf_1. A buf_2 leaf built for the limit stays under it with a buf_1 alone.
        set largest ""
        set largest_load 0.0
        set second ""
        set second_load 0.0
        foreach pin $register_pins {
            set net [get_nets -of_objects $pin]
            set driver [lindex [sta::net_driver_pins $net] 0]
            if {$driver eq "" || [get_property $driver is_port]} continue
            set cell [get_cells -of_objects $driver]
            if {![get_property $cell is_buffer]} continue
            set load [get_property $net capacitance]
            if {$cell eq $largest || $cell eq $second} continue
            if {$load > $largest_load} {
                set second $largest
                set second_load $largest_load
                set largest $cell
                set largest_load $load
            } elseif {$load > $second_load} {
                set second $cell
                set second_load $load
            }
        }
        set inst [sta::sta_to_db_inst $largest]
        set old_master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        set target [[$inst findITerm X] getNet]
        set moved 0
        foreach iterm [[[[sta::sta_to_db_inst $second] findITerm X] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
        set spoil_note "leaf buffer [get_full_name $largest] ($old_master, [format %.3f $largest_load] pF)\
            resized to sg13g2_buf_1, with the $moved loads of leaf [get_full_name $second]\
            ([format %.3f $second_load] pF) moved onto it"
    }
    sdc {
        set_max_transition -clock_path 0.05 $clock
        set spoil_note "set_max_transition -clock_path 0.05 on clk"
    }
    advance {
        set pin [lindex $sram_pins 0]
        set target [get_nets -of_objects [lindex $register_pins 0]]
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $target]
        set spoil_note "[get_full_name $pin] moved onto register leaf net [get_full_name $target]"
    }
}
if {$spoil ne ""} {
    puts "spoil $spoil: $spoil_note"
}

# Clock network, walked from the clk port through buffers, inverters and clock gates. Each sink
# keeps the kind of cell that drives its net.
set network_pins [list [get_ports clk]]
set sink_driver [dict create]
set cell_count [dict create buffer 0 inverter 0 gate 0 other 0]
set clock_nets [dict create]
set pending [list $port_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    dict set clock_nets $net_name $net
    set driver [lindex [sta::net_driver_pins $net] 0]
    set driver_kind port
    if {$driver ne "" && ![get_property $driver is_port]} {
        set driver_cell [get_cells -of_objects $driver]
        set driver_kind other
        if {[get_property $driver_cell is_buffer] || [get_property $driver_cell is_inverter]} {
            set driver_kind buffer
        } elseif {[get_property $driver_cell is_clock_gate]} {
            set driver_kind gate
        }
    }
    foreach pin [sta::net_load_pins $net] {
        lappend network_pins $pin
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $pin is_register_clock]} {
            dict set sink_driver [get_full_name $pin] [list $driver_kind $net_name]
            continue
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        } else {
            dict incr cell_count other
            continue
        }
        dict incr cell_count $kind
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend network_pins $output
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} {
                lappend pending $output_net
            }
        }
    }
}

# Arrivals midway between early and late, as the flow and the port budgets count them
proc arrivals {pins} {
    global corner
    set times {}
    set missing {}
    foreach pin $pins {
        set time [pin_arrival $corner $pin]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            lappend times $time
        }
    }
    list $times $missing
}

lassign [arrivals $register_pins] register_times register_missing
lassign [arrivals $sram_pins] sram_times sram_missing

# Slew at the clock pins of registers and SRAMs, and over the whole network
proc worst_slew {pins} {
    set worst {"" -1.0}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > [lindex $worst 1]} {
            set worst [list [get_full_name $pin] $slew]
        }
    }
    return $worst
}

set clock_pins {}
foreach pin [concat $register_pins $sram_pins] {
    if {[dict exists $sink_driver [get_full_name $pin]]} {
        lappend clock_pins $pin
    }
}
lassign [worst_slew $clock_pins] clock_pin_worst clock_pin_slew
lassign [worst_slew $network_pins] network_worst network_slew

# The timer's slew check on every clock net takes the least of the Liberty limit of each pin and
# any set_max_transition of the constraints.
set limit_worst {"" 0.0 0.0 ""}
set slew_violations 0
set unlimited {}
dict for {net_name net} $clock_nets {
    with_output_to_variable text [list report_check_types -max_slew -net $net_name -digits 4]
    if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text \
            -> pin limit slew slack status]} {
        lappend unlimited $net_name
        continue
    }
    if {$status eq "VIOLATED"} {
        incr slew_violations
    }
    if {[lindex $limit_worst 0] eq "" || $slack < [lindex $limit_worst 3]} {
        set limit_worst [list $pin $slew $limit $slack]
    }
}
set sdc_copy $out_dir/constraints_[pid].sdc
write_sdc $sdc_copy
set handle [open $sdc_copy]
set sdc_limits [regexp -all -inline -line {^set_max_transition.*$} [read $handle]]
close $handle
file delete $sdc_copy

# checks
set checks {}
set reached_registers [expr {[llength $register_pins] - [llength $register_missing]}]
set reached_srams [expr {[llength $sram_pins] - [llength $sram_missing]}]
set unreached {}
if {![get_property $clock is_propagated]} {
    lappend unreached "clk is not propagated"
}
lappend unreached {*}$register_missing {*}$sram_missing
set off_tree {}
foreach pin [concat $register_pins $sram_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sink_driver $name]} {
        if {$name ni $unreached} {
            lappend unreached $name
        }
    } elseif {[lindex [dict get $sink_driver $name] 0] ne "buffer"} {
        dict set off_tree [lindex [dict get $sink_driver $name] 1] [lindex [dict get $sink_driver $name] 0]
    }
}
set text "$reached_registers of [llength $register_pins] register and $reached_srams of\
    [llength $sram_pins] SRAM clock pins have clk propagated"
if {[llength $unreached]} {
    append text ", not [join [lrange $unreached 0 4] {, }][expr {[llength $unreached] > 5 ? " and more" : ""}]"
}
lappend checks reach [expr {![llength $unreached]}] $text

set sink_nets [dict create]
dict for {name entry} $sink_driver {
    dict set sink_nets [lindex $entry 1] 1
}
set text "[dict size $sink_nets] nets into clock pins, [dict size $off_tree] not driven by a tree buffer"
if {[dict size $off_tree]} {
    append text ": [join [lrange [lmap {net kind} $off_tree {string cat $net " ($kind)"}] 0 4] {, }]"
}
lappend checks tree [expr {![dict size $off_tree]}] $text

if {$corner eq "typ"} {
    lappend checks "clock-pin slew" [expr {$clock_pin_slew <= $clock_pin_slew_limit}] \
        [format "%.3f ns at %s, limit %.3f ns" $clock_pin_slew $clock_pin_worst $clock_pin_slew_limit]
} else {
    lappend checks "clock-pin slew" "" \
        [format "%.3f ns at %s, the %.3f ns limit is judged at typ only" $clock_pin_slew \
            $clock_pin_worst $clock_pin_slew_limit]
}

lassign $limit_worst pin slew limit slack
set text "$slew_violations of [dict size $clock_nets] clock nets over their limit"
if {$pin ne ""} {
    append text [format ", least slack %.3f ns at %s (slew %.3f, limit %.3f)" $slack $pin $slew $limit]
}
if {[llength $unlimited]} {
    append text ", no limit on [llength $unlimited] nets such as [lindex $unlimited 0]"
}
append text [expr {[llength $sdc_limits] ? ", constraints: [join $sdc_limits {; }]" \
    : ", the constraints set no max_transition"}]
lappend checks "slew limits" [expr {!$slew_violations && ![llength $unlimited]}] $text

set register_mean ""
if {[llength $register_times]} {
    lassign [spread $register_times] register_min register_mean register_max
}
if {[llength $sram_times] && $register_mean ne ""} {
    lassign [spread $sram_times] sram_min sram_mean sram_max
    set advance_min [expr {$register_mean - $sram_max}]
    set advance_mean [expr {$register_mean - $sram_mean}]
    set advance_max [expr {$register_mean - $sram_min}]
}
if {$corner eq "slow"} {
    set low [expr {$sram_clock_advance - $sram_advance_tolerance}]
    set high [expr {$sram_clock_advance + $sram_advance_tolerance}]
    if {[info exists advance_min] && ![llength $sram_missing]} {
        lappend checks "SRAM advance" [expr {$advance_min >= $low && $advance_max <= $high}] \
            [format "%.3f to %.3f ns over %d SRAMs, limits %.3f to %.3f ns" $advance_min $advance_max \
            [llength $sram_times] $low $high]
    } else {
        lappend checks "SRAM advance" 0 "[llength $sram_times] of [llength $sram_pins] SRAM clock pins\
            timed"
    }
} else {
    lappend checks "SRAM advance" "" "judged at slow only"
}

# report block
set path $out_dir/clock_tree_${corner}_${mode}.rpt
set report [open $path w]
puts $report "Clock tree of $top at corner $corner, mode $mode (clk [format %.2f $period] ns)"
puts $report ""
if {$spoil ne ""} {
    puts $report "SPOILED ($spoil): $spoil_note"
    puts $report ""
}
puts $report "Extracted parasitics at $scale times the nominal capacitance. Arrivals count from the\
    clock edge at the clk port, with the delay of the input driver that the constraints set on it,\
    midway between early and late (ns)."
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s" pins count min mean max]
foreach {label times} [list registers $register_times SRAMs $sram_times] {
    if {[llength $times]} {
        lassign [spread $times] least mean most
        puts $report [format "%-10s %6d %8.3f %8.3f %8.3f" $label [llength $times] $least $mean $most]
    } else {
        puts $report [format "%-10s %6d %8s %8s %8s" $label 0 - - -]
    }
}
if {[info exists advance_min]} {
    puts $report [format "%-10s %6s %8.3f %8.3f %8.3f" advance "" $advance_min $advance_mean $advance_max]
}
puts $report ""
if {$register_mean ne ""} {
    puts $report [format "%-26s %8.3f" "register skew" [expr {$register_max - $register_min}]]
}
puts $report [format "%-26s %8.3f  %s" "worst clock-pin slew" $clock_pin_slew $clock_pin_worst]
puts $report [format "%-26s %8.3f  %s" "worst clock network slew" $network_slew $network_worst]
puts $report [format "%-26s %d buffers, %d inverters, %d clock gates, %d other loads, %d nets" \
    "clock network" [dict get $cell_count buffer] [dict get $cell_count inverter] \
    [dict get $cell_count gate] [dict get $cell_count other] [dict size $clock_nets]]
puts $report ""
set failures 0
foreach {name passed text} $checks {
    if {$passed eq ""} {
        set verdict "-   "
    } elseif {$passed} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts $report "$verdict [format %-15s $name] $text"
}
puts $report ""
close $report

set handle [open $path]
puts [read $handle]
close $handle
if {$failures} {
    error "clock_tree: $failures checks failed at corner $corner, mode $mode"
}
