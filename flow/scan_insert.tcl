# Scan flops in place of plain flops

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The masters differ in pins, so each flop is made anew under its own name and takes over the
# old connections. SCD stays open until the chains are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set new_master [$db findMaster [dict get $scan_swap $old_master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    dict incr swapped "$old_master -> [$new_master getName]"
}

# report
set report [open $build_dir/scan_insert.rpt w]
puts $report "Scan flops of $top"
puts $report ""
dict for {change count} $swapped {
    puts $report [format "%-40s %8d" $change $count]
}
puts $report [format "%-40s %8d" total [llength $flops]]
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] \
            && ![string match sg13g2_sdf* [$master getName]] \
            && ![string match *gcp* [$master getName]]} {
        puts $report "not a scan flop: [$inst getName] ([$master getName])"
        incr left
    }
}
close $report
if {$left} {
    error "scan_insert: $left flops have no scan twin"
}

save_checkpoint 2_scan
write_def $build_dir/2_scan.def
