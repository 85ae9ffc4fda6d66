# The ECO's fill stage on a spoiled fill: after its first window, a Metal5 fill across a VDD strap,
# one 0.2 um beside it and one on TopMetal2, all clear of the SRAMs. Run with FLOW_BUILD at a
# scratch copy of the ECO's routed database and windows; the stage must stop.
rename density_fill density_fill_kit
set spoiled 0
proc density_fill {args} {
    global spoiled
    density_fill_kit {*}$args
    if {$spoiled} {
        return
    }
    set spoiled 1
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box yMin] > 500000 \
                && [$box yMax] < 800000 && [$box xMin] < 900000 && [$box xMax] > 920000} {
            break
        }
    }
    set y [$box yMax]
    puts "spoiling beside strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        if {[$rect xMax] > 890000 && [$rect xMin] < 930000 && [$rect yMax] > $y - 10000 && [$rect yMin] < $y + 10000 \
                && [[$fill getTechLayer] getName] eq "Metal5"} {
            odb::dbFill_destroy $fill
        }
    }
    odb::dbFill_create $block 0 0 [$tech findLayer Metal5] 900000 [expr {$y - 300}] 905000 [expr {$y + 1700}]
    odb::dbFill_create $block 0 0 [$tech findLayer Metal5] 910000 [expr {$y + 200}] 915000 [expr {$y + 2200}]
    odb::dbFill_create $block 0 0 [$tech findLayer TopMetal2] 900000 600000 905000 610000
}
source [file join [file dirname [file normalize [info script]]] .. flow eco_metal_fill.tcl]
