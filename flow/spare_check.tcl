# The list of spare cells, written after their placement and checked after every later step

# One line a spare: instance, master, x and y of its origin in um, orientation
proc spare_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend rows [list [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
            [$inst getOrient]]
    }
    lsort -index 0 $rows
}

proc write_spare_list {path} {
    set rows [spare_rows]
    if {[llength $rows] == 0} {
        error "write_spare_list: no spare cells in the layout"
    }
    set out [open $path w]
    foreach row $rows {
        puts $out [join $row "\t"]
    }
    close $out
    puts "write_spare_list: [llength $rows] spare cells to $path"
}

proc check_spare_list {path} {
    if {![file readable $path]} {
        error "spare check: no list $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set listed [dict create]
    set number 0
    foreach line [split $text "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 5 || ![string match spare_* [lindex $words 0]]} {
            error "spare check: line $number of $path is not a spare: $line"
        }
        dict set listed [lindex $words 0] [lrange $words 1 end]
    }
    if {[dict size $listed] == 0} {
        error "spare check: $path lists no spare cells"
    }

    set found [dict create]
    foreach row [spare_rows] {
        dict set found [lindex $row 0] [lrange $row 1 end]
    }
    set faults {}
    dict for {name place} $listed {
        if {![dict exists $found $name]} {
            lappend faults "$name missing"
            continue
        }
        lassign $place master x y orient
        lassign [dict get $found $name] now_master now_x now_y now_orient
        if {$now_master ne $master} {
            lappend faults "$name resized from $master to $now_master"
        }
        if {$now_x ne $x || $now_y ne $y || $now_orient ne $orient} {
            lappend faults "$name moved from $x $y $orient to $now_x $now_y $now_orient"
        }
    }
    dict for {name place} $found {
        if {![dict exists $listed $name]} {
            lappend faults "$name new, [lindex $place 0] at [join [lrange $place 1 end] { }]"
        }
    }
    if {[llength $faults]} {
        set noun [expr {[llength $faults] == 1 ? "fault" : "faults"}]
        error "spare check: [llength $faults] $noun, [dict size $listed] spare cells listed in\
            $path and [dict size $found] found:\n  [join $faults "\n  "]"
    }
    puts "spare check: [dict size $found] spare cells as listed in $path"
    dict size $found
}

# Spares in use: a spare whose output drives a net or whose inputs leave their ties
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The spares in use must be exactly those of the ECO's list (name first on each line).
proc check_spare_use {path} {
    if {![file readable $path]} {
        error "spare use: no list $path"
    }
    set handle [open $path]
    set listed [lsort [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]]
    close $handle
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [spare_in_use $inst]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort $found]
    if {$found ne $listed} {
        set extra {}
        foreach name $found {
            if {$name ni $listed} {
                lappend extra $name
            }
        }
        set missing {}
        foreach name $listed {
            if {$name ni $found} {
                lappend missing $name
            }
        }
        error "spare use: [llength $found] spares in use where $path lists [llength $listed];\
            in use but not listed: [join $extra { }]; listed but not in use: [join $missing { }]"
    }
    return $found
}
