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
set flop_ys [dict create]
foreach entry $flops {
    dict set flop_groups [lindex $entry 0] [lindex $entry 3]
    dict set flop_ys [lindex $entry 0] [lindex $entry 2]
}
if {$count < $scan_chains} {
    error "scan_stitch: $count flops for $scan_chains chains"
}

# Row N2 (SRAMs 2 and 3), found by master and the last number in the instance name, and the
# middle of the street between them
set row_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {[regexp {(\d+)\D*$} [string map {\\ {}} [$inst getName]] -> index] && $index in {2 3}} {
        lappend row_boxes [$inst getBBox]
    }
}
if {[llength $row_boxes] != 2} {
    error "scan_stitch: row N2 needs SRAMs 2 and 3, found [llength $row_boxes]"
}
lassign $row_boxes box_a box_b
set row_bottom [expr {min([$box_a yMin], [$box_b yMin])}]
set row_top [expr {max([$box_a yMax], [$box_b yMax])}]
set street_x [expr {(min([$box_a xMax], [$box_b xMax]) + max([$box_a xMin], [$box_b xMin])) / 2}]

proc side {y} {
    global row_bottom row_top
    expr {$y > $row_top ? "north" : ($y < $row_bottom ? "south" : "row")}
}

# Flops in a number of columns along x, split by count
proc columns {entries count west_first} {
    set order [expr {$west_first ? "-increasing" : "-decreasing"}]
    set entries [lsort -integer $order -index 1 $entries]
    set size [llength $entries]
    set parts {}
    for {set column 0} {$column < $count} {incr column} {
        lappend parts [lrange $entries [expr {$column * $size / $count}] \
            [expr {($column + 1) * $size / $count - 1}]]
    }
    return $parts
}

# width in um
proc span {entries} {
    global dbu
    set xs [lmap entry $entries {lindex $entry 1}]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}
}

# Flops of one column, up or down. Each tile of the column takes its flops by clock gate, the gate
# of the last flop first, because a hop between two gates' branches of the tree is where hold
# needs delay cells.
proc take {part upward group_name} {
    global tile_size
    upvar $group_name last_group
    set part [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $part]
    set tiles [dict create]
    foreach entry $part {
        dict lappend tiles [expr {int([lindex $entry 2] / $tile_size)}] $entry
    }
    set order {}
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
    return $order
}

set tile_size [expr {round($scan_column_width * $dbu)}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
}
set north_flops {}
set south_flops {}
foreach entry [lsort -integer -index 1 $flops] {
    if {[side [lindex $entry 2]] eq "north"} {
        lappend north_flops $entry
    } else {
        lappend south_flops $entry
    }
}
set north_count [llength $north_flops]

# The north street is full of the SRAM buses of row N1, and every scan hop across row N2 takes a
# track in it. So the flops north of row N2 all go to one chain, the one whose band is nearest
# the street, which crosses once each way. The other chains stay south of row N2. Flops that
# global placement leaves within the height of row N2 stay with the south ones, and legalization
# can still take one of them north.
set street_chain -1
if {$north_count} {
    set first 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set last [expr {$first + [lindex $sizes $chain] - $north_count - 1}]
        if {$last >= $first} {
            set distance [expr {max(0, [lindex $south_flops $first 1] - $street_x, \
                $street_x - [lindex $south_flops $last 1])}]
            if {$street_chain < 0 || $distance < $street_distance} {
                set street_chain $chain
                set street_distance $distance
            }
        }
        incr first [lindex $sizes $chain]
    }
    if {$street_chain < 0} {
        error "scan_stitch: $north_count flops north of row N2, more than a chain holds"
    }
}

# The north flops run in a loop that starts and ends beside the street, west side first: out
# along the south half of each side, back along its north half. The last column of each way
# back runs down, towards the next way out or the street.
set west_flops {}
set east_flops {}
foreach entry $north_flops {
    if {[lindex $entry 1] < $street_x} {
        lappend west_flops $entry
    } else {
        lappend east_flops $entry
    }
}
set lanes {}
foreach region [list $west_flops $east_flops] outward {0 1} {
    # Flops at the same height alternate between the halves along x. Placement can line the
    # capture registers up at one height in their strip, and they would otherwise fall into
    # halves west and east of each other.
    set ranked {}
    set rank 0
    foreach entry [lsort -integer -index 1 $region] {
        lappend ranked [linsert $entry end [expr {$rank % 2}]]
        incr rank
    }
    set region [lsort -integer -index 2 [lsort -integer -index 4 $ranked]]
    set half [expr {[llength $region] / 2}]
    lappend lanes [list [lrange $region 0 $half-1] $outward 0] \
        [list [lrange $region $half end] [expr {!$outward}] 1]
}

# One band a chain from west to east, each with the same number of flops but for the north ones.
# A chain runs up and down columns of its band, an even number of them, so that both of its ends
# lie to the south, where the scan pins are. The street chain takes the loop in between the two
# columns nearest the street, at their north ends.
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [lindex $sizes $chain]
    if {$chain == $street_chain} {
        set size [expr {$size - $north_count}]
    }
    set band [lrange $south_flops $first [expr {$first + $size - 1}]]
    incr first $size
    set columns [expr {max(2, 2 * round([span $band] / $scan_column_width / 2))}]
    set parts [columns $band $columns 1]

    set loop_after -1
    if {$chain == $street_chain} {
        for {set column 0} {$column < $columns} {incr column 2} {
            set pair [concat [lindex $parts $column] [lindex $parts $column+1]]
            if {![llength $pair]} continue
            set xs [lmap entry $pair {lindex $entry 1}]
            set distance [expr {abs(double([tcl::mathop::+ {*}$xs]) / [llength $xs] - $street_x)}]
            if {$loop_after < 0 || $distance < $loop_distance} {
                set loop_after $column
                set loop_distance $distance
            }
        }
    }

    set order {}
    set last_group ""
    set column 0
    foreach part $parts {
        lappend order {*}[take $part [expr {$column % 2 == 0}] last_group]
        if {$column == $loop_after} {
            foreach lane $lanes {
                lassign $lane entries west_first last_down
                if {![llength $entries]} continue
                set lane_columns [expr {max(1, min([llength $entries], \
                    round([span $entries] / $scan_column_width)))}]
                set first_up [expr {$last_down ? $lane_columns % 2 == 0 : 1}]
                set lane_column 0
                foreach lane_part [columns $entries $lane_columns $west_first] {
                    set upward [expr {($lane_column % 2 == 0) == $first_up}]
                    lappend order {*}[take $lane_part $upward last_group]
                    incr lane_column
                }
            }
        }
        incr column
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
if {[llength [concat {*}$chains]] != $count} {
    error "scan_stitch: [llength [concat {*}$chains]] of $count flops in the chains"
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

# Street crossings: hops, from scan_in to scan_out, with one end north of row N2 and the other
# south of it
proc port_y {port} {
    set box [$port getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
puts $report ""
puts $report [format "street crossings of row N2 (SRAMs 2 and 3, y %.2f to %.2f um)" \
    [expr {double($row_bottom) / $dbu}] [expr {double($row_top) / $dbu}]]
puts $report "chain  crossings  north"
set index 0
set total_crossings 0
set total_north 0
set row_flops 0
set row_hops 0
set passes 0
foreach chain $chains input $scan_inputs output $scan_outputs {
    set sides [list [side [port_y $input]]]
    foreach flop $chain {
        lappend sides [side [dict get $flop_ys $flop]]
    }
    lappend sides [side [port_y $output]]
    set crossings 0
    foreach from [lrange $sides 0 end-1] to [lrange $sides 1 end] {
        if {"$from $to" in {"north south" "south north"}} {
            incr crossings
        }
        if {"row" in [list $from $to]} {
            incr row_hops
        }
    }
    set outer [lsearch -all -inline -not -exact $sides row]
    foreach from [lrange $outer 0 end-1] to [lrange $outer 1 end] {
        if {$from ne $to} {
            incr passes
        }
    }
    set north [llength [lsearch -all -exact $sides north]]
    incr row_flops [llength [lsearch -all -exact $sides row]]
    puts $report [format "%5d %10d %6d" $index $crossings $north]
    incr total_crossings $crossings
    incr total_north $north
    incr index
}
puts $report [format "total %10d %6d" $total_crossings $total_north]
puts $report "flops within the height of row N2: $row_flops, hops to or from them: $row_hops"
puts $report "crossings by way of these flops, not counted above:\
    [expr {$passes - $total_crossings}]"
puts $report ""
puts $report "removed without loads: [llength $removed]"
foreach line $removed {
    puts $report "  $line"
}
close $report

save_checkpoint 5_stitch
