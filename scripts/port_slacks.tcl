# Worst slack of each port class in mode func at one corner, on the sign-off run's parasitics and
# constraints of the final layout

set signoff $::env(PORTS_SIGNOFF)
set corner $::env(PORTS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PORTS_SRAM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty [lindex [glob $signoff/liberty/*/${sram}_${corner}_*.lib $signoff/liberty/*/*/*/*/*/*/${sram}_${corner}_*.lib] 0]
read_def $::env(PORTS_DEF)
read_spef [lindex [glob $signoff/parasitics/${corner}_*.spef] 0]

# The constraints as sign-off used them, whose loads are in fF
set_cmd_units -capacitance fF
source [lindex [glob $signoff/timing/func/${corner}_*/effective.sdc] 0]
set_propagated_clock [all_clocks]

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return -
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set out [open $::env(PORTS_OUT) w]
puts $out [format "%-8s %-8s %12s %12s %12s %12s" corner class "input setup" "input hold" \
    "output setup" "output hold"]
foreach {name pattern} {sample s_axis_* report m_axis_* bist bist_* reset rst_n test {scan_* test_mode}} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set row [list $corner $name]
    foreach side {max min} {
        lappend row [expr {[llength $inputs] ? [worst -from $inputs -path_delay $side] : "-"}]
    }
    foreach side {max min} {
        lappend row [expr {[llength $outputs] ? [worst -to $outputs -path_delay $side] : "-"}]
    }
    puts $out [format "%-8s %-8s %12s %12s %12s %12s" {*}$row]
}
close $out
