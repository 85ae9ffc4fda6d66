# Scan stitching by location, after global placement

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 4_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set box [$inst getBBox]
        set clock_net [[$inst findITerm CLK] getNet]
        set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            $group]
    }
}
set count [llength $flops]
set flop_groups [dict create]
foreach entry $flops {
    dict set flop_groups [lindex $entry 0] [lindex $entry 3]
}
if {$count < $scan_chains} {
    error "scan_stitch: $count flops for $scan_chains chains"
}

# One band a chain from west to east, each with the same number of flops. A chain runs up and
# down columns of its band, an even number of them, so that both of its ends lie to the south,
# where the scan pins are.
set flops [lsort -integer -index 1 $flops]
set tile_size [expr {round($scan_column_width * $dbu)}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    set width [expr {double([lindex $band end 1] - [lindex $band 0 1]) / $dbu}]
    set columns [expr {max(2, 2 * round($width / $scan_column_width / 2))}]
    set size [llength $band]
    set order {}
    set last_group ""
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $band [expr {$column * $size / $columns}] \
            [expr {($column + 1) * $size / $columns - 1}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        set part [lsort -integer $direction -index 2 $part]

        # Each tile of the column takes its flops by clock gate, the gate of the last flop first,
        # because a hop between two gates' branches of the tree is where hold needs delay cells.
        set tiles [dict create]
        foreach entry $part {
            dict lappend tiles [expr {int([lindex $entry 2] / $tile_size)}] $entry
        }
        foreach tile [dict keys $tiles] {
            set groups [dict create]
            foreach entry [dict get $tiles $tile] {
                dict lappend groups [lindex $entry 3] $entry
            }
            if {[dict exists $groups $last_group]} {
                set first [dict get $groups $last_group]
                dict unset groups $last_group
                set groups [dict merge [dict create $last_group $first] $groups]
            }
            dict for {group entries} $groups {
                foreach entry $entries {
                    lappend order [lindex $entry 0]
                }
                set last_group $group
            }
        }
    }

    # no chain ends on the first stage of a synchronizer
    set end [lindex $order end]
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern [string map {\\ {}} [$end getName]]]} {
            set order [lreplace $order end-1 end $end [lindex $order end-1]]
            break
        }
    }
    lappend chains $order
}

# Chain k runs from scan_in[k] to scan_out[k]. The bands go to the scan inputs from west to east.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    lappend ports [list $input $output [[$input getBBox] xMin]]
}
set ports [lsort -integer -index 2 $ports]
set scan_inputs [lmap entry $ports {lindex $entry 0}]
set scan_outputs [lmap entry $ports {lindex $entry 1}]

proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL through a port buffer. The buffer takes the end of the
# chain instead; where there is none, a new one is made.
set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains input $scan_inputs output $scan_outputs {
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set net [output_net $flop]
    }

    set port_net [$output getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        set box [$output getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMax] + 20 * $dbu}]
        $buffer setPlacementStatus PLACED
    }
    incr index
}
global_connect

# ties, buffers and inverters left without loads, such as the tie that held the scan outputs low
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]] \
                && ![string match sg13g2_buf_* [$master getName]] \
                && ![string match sg13g2_inv_* [$master getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs && !$loads} {
            lappend removed "[$inst getName] ([$master getName])"
            odb::dbInst_destroy $inst
            set swept 1
        }
    }
}

# report
set report [open $build_dir/scan_chains.rpt w]
puts $report "Scan chains of $top: $count flops in $scan_chains chains"
puts $report ""
puts $report "chain  flops  first                                     last"
set index 0
foreach chain $chains {
    puts $report [format "%5d %6d  %-40s  %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
set gate_hops 0
foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[dict get $flop_groups $from] ne [dict get $flop_groups $to]} {
            incr gate_hops
        }
    }
}
puts $report ""
puts $report "hops between clock gates: $gate_hops"
puts $report ""
puts $report "removed without loads: [llength $removed]"
foreach line $removed {
    puts $report "  $line"
}
close $report

save_checkpoint 5_stitch
