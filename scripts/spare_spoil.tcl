# The spare check on a spoiled copy of a layout: one spare moved by a site, one given another
# master, one free spare put in use, one removed and one added. Run with FLOW_BUILD at a scratch
# folder that holds a copy of final.odb, spares.tsv and spares_used.tsv; the script exits 1 once
# the check has failed on every spoil.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/spare_check.tcl

set spare_list $build_dir/spares.tsv
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set misses {}
set caught 0
proc spoiled {label} {
    global spare_list misses caught
    if {[catch {check_spare_list $spare_list} message]} {
        puts "spoil ($label): the check failed, as it must\n$message"
        incr caught
    } else {
        puts "spoil ($label): the check passed"
        lappend misses $label
    }
}
proc restored {label} {
    global spare_list misses
    if {[catch {check_spare_list $spare_list} message]} {
        puts "restored ($label): the check failed\n$message"
        lappend misses "restored $label"
    }
}

restored "copy as written"

# the first NAND2, NOR2 or XOR2 of the list, one site east
set handle [open $spare_list]
set names [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
close $handle
set gate [lindex [lsearch -all -inline -regexp $names {^spare_c\d+_(nand2|nor2|xor2)_}] 0]
# The ECO locks the spares, so the lock is lifted for the move.
set inst [$block findInst $gate]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
spoiled "$gate moved by a site"
$inst setLocation $x $y
$inst setPlacementStatus $status
restored "$gate moved back"

# An inverter of twice the drive. The database refuses a new master for a dont_touch cell, so
# the flag is lifted while it is swapped.
set inverter [lindex [lsearch -all -inline -regexp $names {^spare_c\d+_inv_}] end]
set inst [$block findInst $inverter]
set master [$inst getMaster]
$inst setDoNotTouch 0
$inst swapMaster [$db findMaster sg13g2_inv_2]
spoiled "$inverter resized"
$inst swapMaster $master
$inst setDoNotTouch 1
restored "$inverter sized back"

# One free spare put in use, its output on the net of a used one's input, or on the reset's net
# where no spare is in use, which the use check must catch. The list check does not look at nets.
set use_list $build_dir/spares_used.tsv
if {[catch {check_spare_use $use_list} message]} {
    puts "restored (copy as written): the use check failed\n$message"
    lappend misses "use check on the copy as written"
}
set handle [open $use_list]
set used_spare [lindex [split [gets $handle] "\t"] 0]
close $handle
set used_net [[$block findBTerm rst_n] getNet]
if {$used_spare ne ""} {
    foreach iterm [[$block findInst $used_spare] getITerms] {
        if {[$iterm isInputSignal]} {
            set used_net [$iterm getNet]
            break
        }
    }
}
set free_gate [lindex [lsearch -all -inline -regexp $names {^spare_c\d+_nand2_}] end]
set free_inst [$block findInst $free_gate]
$free_inst setDoNotTouch 0
set free_output [$free_inst findITerm Y]
$free_output connect $used_net
if {[catch {check_spare_use $use_list} message]} {
    puts "spoil ($free_gate put in use): the use check failed, as it must\n$message"
    incr caught
} else {
    puts "spoil ($free_gate put in use): the use check passed"
    lappend misses "$free_gate put in use"
}
$free_output disconnect
$free_inst setDoNotTouch 1

# one removed, then one added
set flop [lindex [lsearch -all -inline -regexp $names {^spare_c\d+_sdfrbp_}] 0]
odb::dbInst_destroy [$block findInst $flop]
spoiled "$flop removed"
set extra [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_c00_inv_9]
$extra setLocation $x $y
$extra setPlacementStatus PLACED
spoiled "spare_c00_inv_9 added"

if {[llength $misses]} {
    puts "spare check: wrong on [join $misses {, }]"
    exit 0
}
puts "spare check: failed on all $caught spoils"
exit 1
