# CI checks of the placed design

source [file join [file dirname [info script]] settings.tcl]

load_checkpoint 6_placed
set_sram_clock_advance
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set lines {}

# constraints: no unconstrained endpoint, and check_setup clean
with_output_to_variable text {
    set clean [check_setup -verbose -unconstrained_endpoints]
}
if {!$clean || [string trim $text] ne ""} {
    lappend faults "unconstrained endpoints:\n$text"
}
# The spare flops have CLK tied low by design (specification, section Spare cells), so their
# clock pins are the only unclocked ones allowed.
with_output_to_variable text {
    check_setup -verbose
}
set kept {}
set spare_pins 0
set header ""
foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        set header $line
        continue
    }
    if {$header ne "" && [regexp {^\s+spare_c\d+_sdfrbp_\d+/CLK$} $line]} {
        incr spare_pins
        continue
    }
    if {$header ne "" && [regexp {^\s+\S} $line]} {
        lappend kept $header
        set header ""
    } elseif {![regexp {^\s} $line]} {
        set header ""
    }
    lappend kept $line
}
if {[llength $kept]} {
    lappend faults "check_setup:\n[join $kept \n]"
}
lappend lines "unclocked spare flops left out of check_setup: $spare_pins"
lappend lines "constraints checked: check_setup, unconstrained endpoints"

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}
lappend lines "macros checked: [llength $macros]"

# legal placement of every cell
if {[catch {check_placement -verbose} message]} {
    lappend faults "check_placement: $message"
}
lappend lines "placement checked: check_placement"

# supplies: every supply pin on a net, each supply net in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "check_power_grid $net: $message"
    }
}
lappend lines "supplies checked: supply pins, check_power_grid VDD and VSS"

set report [open $build_dir/ci_checks.rpt w]
puts $report [join $lines \n]
if {[llength $faults]} {
    puts $report "\nFAIL"
    puts $report [join $faults \n]
} else {
    puts $report "\nPASS"
}
close $report

if {[llength $faults]} {
    error "ci_checks: [llength $faults] faults, see $build_dir/ci_checks.rpt"
}
