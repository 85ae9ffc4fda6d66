# Static drop of hsync with the supply entering only where a chip TopMetal2 grid crosses the straps
# Environment: IR_DEF, IR_POWER and IR_OUT, and optionally IR_PITCHES, IR_WIDTH, IR_PHASES and
# IR_SOURCES (NET=FILE ..., which replaces the chip grids by the given source files).

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file $::env(IR_DEF)
set power_file $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set pitches {100 200 400}
if {[info exists ::env(IR_PITCHES)]} {
    set pitches $::env(IR_PITCHES)
}
set strap_width 10.0
if {[info exists ::env(IR_WIDTH)]} {
    set strap_width $::env(IR_WIDTH)
}
set phases 4
if {[info exists ::env(IR_PHASES)]} {
    set phases $::env(IR_PHASES)
}
foreach value [list {*}$pitches $strap_width] {
    if {![string is double -strict $value] || $value <= 0} {
        error "IR_PITCHES and IR_WIDTH: '$value' is not a length in um"
    }
}
if {![string is integer -strict $phases] || $phases < 1} {
    error "IR_PHASES: '$phases' is not a count"
}
set strap_width [expr {double($strap_width)}]
set given_sources {}
if {[info exists ::env(IR_SOURCES)]} {
    set given_sources $::env(IR_SOURCES)
}

# Typical corner, as the sign-off power and drop are taken
set supply 1.2
set net_volts [dict create VDD $supply VSS 0.0]

# Other layout runs share the machine.
set thread_count 4

file mkdir $out_dir $out_dir/sources
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# instance power from the workload
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set table [open $power_file]
set header [gets $table]
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "$power_file: unexpected header '$header'"
}
set listed [dict create]
set drawing [dict create]
set total_power 0.0
set powered 0
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set cell [lindex $fields 1]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts] || $watts < 0} {
        error "$power_file: unreadable line '$line'"
    }
    if {![dict exists $insts $name]} {
        error "$power_file: $name is not in $def_file"
    }
    set inst [dict get $insts $name]
    if {[[$inst getMaster] getName] ne $cell} {
        error "$power_file: $name is a $cell there and a [[$inst getMaster] getName] here"
    }
    dict set listed $name 1
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        dict set drawing [$inst getName] 1
        set total_power [expr {$total_power + $watts}]
        incr powered
    }
}
close $table
set unlisted [expr {[dict size $insts] - [dict size $listed]}]
if {$unlisted} {
    error "$power_file: $unlisted instances of $def_file have no power"
}
if {$powered == 0} {
    error "$power_file: no instance draws power"
}
puts [format "power: %.3f mW over %d instances" [expr {$total_power * 1e3}] $powered]

# TopMetal1 straps of each net (um)
set top_layer [$tech findLayer TopMetal1]
set straps [dict create]
foreach net_name [dict keys $net_volts] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "$def_file: no net $net_name"
    }
    set rects {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
                continue
            }
            lappend rects [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $rects]} {
        error "$def_file: $net_name has no TopMetal1 strap"
    }
    dict set straps $net_name $rects
    set_pdnsim_net_voltage -net $net_name -voltage [dict get $net_volts $net_name]
}

# TopVia2 array in one crossing. TopMetal1 must enclose each cut by 0.5 um (the kit's
# technology LEF), which the database does not keep.
set via_enclosure 0.5
set via_layer [$tech findLayer TopVia2]
set via_cut [expr {[$via_layer getWidth] / double($dbu)}]
set via_space [expr {[$via_layer getSpacing] / double($dbu)}]
set via_ohms [$via_layer getResistance]
lassign [lindex [dict get $straps VDD] 0] x0 y0 x1 y1
set strap_tm1_width [expr {min($x1 - $x0, $y1 - $y0)}]
set cut_columns [expr {int(($strap_tm1_width - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space))}]
set cut_rows [expr {int(($strap_width - 2 * $via_enclosure + $via_space) / ($via_cut + $via_space))}]
if {$cut_columns < 1 || $cut_rows < 1} {
    error "a TopMetal2 strap $strap_width um wide holds no TopVia2 cut over a $strap_tm1_width um strap"
}
set array_ohms [expr {$via_ohms / ($cut_columns * $cut_rows)}]
puts [format "crossing: %d x %d TopVia2 cuts of %.2f ohm, %.4f ohm" \
    $cut_columns $cut_rows $via_ohms $array_ohms]

# Chip grid crossings: straps of one net every pitch, those of the other net half a pitch
# above, the first VDD strap centred at offset from the die's lower edge.
proc crossings {rects offset pitch width} {
    global block dbu
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set points {}
    for {set center $offset} {$center - $width / 2 < $die_top} {set center [expr {$center + $pitch}]} {
        set low [expr {$center - $width / 2}]
        set high [expr {$center + $width / 2}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set bottom [expr {max($low, $y0)}]
            set top [expr {min($high, $y1)}]
            if {$top <= $bottom} {
                continue
            }
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {($bottom + $top) / 2}] \
                [expr {$top - $bottom}]]
        }
    }
    return $points
}

proc write_sources {file_name points volts} {
    set stream [open $file_name w]
    foreach point $points {
        lassign $point x y size
        puts $stream [format "%.3f,%.3f,%.3f,%s" $x $y $size $volts]
    }
    close $stream
}

# Every source must lie on a TopMetal1 strap of its net at the net's voltage. PDNSim itself
# would move a stray point to the nearest node of the net and go on.
proc check_sources {file_name net_name} {
    global straps net_volts
    set stream [open $file_name]
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 4} {
            error "$file_name: unreadable line '$line'"
        }
        foreach field $fields {
            if {![string is double -strict $field]} {
                error "$file_name: unreadable line '$line'"
            }
        }
        lassign $fields x y size volts
        if {$volts != [dict get $net_volts $net_name]} {
            error "$file_name: source at ($x, $y) is at $volts V, and $net_name at [dict get $net_volts $net_name] V"
        }
        set on_net 0
        foreach rect [dict get $straps $net_name] {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on_net 1
                break
            }
        }
        if {!$on_net} {
            error "$file_name: source at ($x, $y) is on no TopMetal1 strap of $net_name"
        }
        incr count
    }
    close $stream
    if {$count == 0} {
        error "$file_name: no source of $net_name"
    }
    return $count
}

# Worst pin of a solved net, the lowest VDD or the highest VSS, on an instance that draws power
proc worst_pin {voltage_file net_name} {
    global net_volts drawing
    set volts [dict get $net_volts $net_name]
    set stream [open $voltage_file]
    gets $stream
    set worst ""
    set worst_drop -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        if {![dict exists $drawing $inst]} {
            continue
        }
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list [string map {\\ {}} $inst] $x $y]
        }
    }
    close $stream
    if {$worst eq ""} {
        error "$voltage_file: no pin voltages"
    }
    return [list $worst_drop {*}$worst]
}

# PDNSim keeps the source resistance for every later solve, and a setting of zero is ignored, so
# the cases run in rising order of resistance.
set source_resistance 0.0
proc solve {case model pitch width offset net_name source_file resistance} {
    global results out_dir total_power supply source_resistance
    if {$resistance < $source_resistance} {
        error "case $case $model $net_name: source resistance $resistance after $source_resistance"
    }
    if {$resistance > $source_resistance} {
        set_pdnsim_source_settings -external_resistance $resistance
        set source_resistance $resistance
    }
    set voltage_file $out_dir/voltages.csv
    set count [check_sources $source_file $net_name]
    puts "case $case $model $net_name: $count sources from $source_file"
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
    lassign [worst_pin $voltage_file $net_name] drop inst x y
    file delete $voltage_file
    puts $results [join [list $case $model $pitch $width $offset $net_name $count \
        [format %.3f [expr {$total_power * 1e3}]] \
        [format %.4f [expr {$drop * 1e3}]] [format %.4f [expr {100 * $drop / $supply}]] \
        $inst $x $y] \t]
    flush $results
}

# Cases: case, model, pitch, width, offset, net, source file and the resistance in series with
# each source. All source files are written and checked before the first solve.
set cases {}
if {[llength $given_sources]} {
    foreach given $given_sources {
        if {![regexp {^([^=]+)=(.+)$} $given -> net_name source_file]
            || ![dict exists $net_volts $net_name] || ![file readable $source_file]} {
            error "IR_SOURCES: '$given' is not NET=FILE with VDD or VSS and a readable file"
        }
        lappend cases [list given ideal - - - $net_name $source_file 0]
    }
} else {
    # every strap fed along its whole length, as sign-off takes it
    foreach net_name [dict keys $net_volts] {
        set points {}
        foreach rect [dict get $straps $net_name] {
            lassign $rect x0 y0 x1 y1
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}]]
        }
        set source_file $out_dir/sources/full_$net_name.csv
        write_sources $source_file $points [dict get $net_volts $net_name]
        lappend cases [list full ideal - - - $net_name $source_file 0]
    }

    # Chip grids at several phases. The ideal model holds every TopMetal1 node under a crossing
    # at the supply. The via model feeds one node near each crossing's centre through the
    # resistance of its TopVia2 array.
    foreach pitch $pitches {
        if {$pitch <= 2 * $strap_width} {
            error "a pitch of $pitch um leaves no room between TopMetal2 straps $strap_width um wide"
        }
        for {set phase 0} {$phase < $phases} {incr phase} {
            set offset [expr {$pitch * $phase / double($phases)}]
            foreach net_name [dict keys $net_volts] {
                set net_offset $offset
                if {$net_name eq "VSS"} {
                    set net_offset [expr {$offset + $pitch / 2.0}]
                }
                set points [crossings [dict get $straps $net_name] $net_offset $pitch $strap_width]
                if {![llength $points]} {
                    error "a chip grid of pitch $pitch um at offset $net_offset um crosses no $net_name strap"
                }
                set stem $out_dir/sources/p${pitch}_o[format %g $offset]_$net_name
                write_sources $stem.csv $points [dict get $net_volts $net_name]
                lappend cases [list grid ideal $pitch $strap_width $offset $net_name $stem.csv 0]

                set centres {}
                foreach point $points {
                    lappend centres [list {*}[lrange $point 0 1] [expr {1.0 / $dbu}]]
                }
                write_sources ${stem}_via.csv $centres [dict get $net_volts $net_name]
                lappend cases [list grid vias $pitch $strap_width $offset $net_name ${stem}_via.csv \
                    $array_ohms]
            }
        }
    }
}
foreach case $cases {
    check_sources [lindex $case 6] [lindex $case 5]
}

set results [open $out_dir/cases.tsv w]
puts $results [join {case model pitch_um width_um offset_um net sources power_mw drop_mv drop_pct \
    instance x_um y_um} \t]
foreach case [lsort -real -index 7 $cases] {
    solve {*}$case
}
close $results
puts "results in $out_dir/cases.tsv"
