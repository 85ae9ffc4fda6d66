# HSYNC constraints, mode func or shift by SIGNOFF_MODE (func if unset)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "hsync.sdc: no mode $mode"
}

# clk
# The 160 MHz speed grade is the same design at 6.25 ns. HSYNC_FUNC_PERIOD selects it, and
# without it the period is the specification's 7.27 ns.
set func_period 7.27
if {[info exists ::env(HSYNC_FUNC_PERIOD)] && $::env(HSYNC_FUNC_PERIOD) ne ""} {
    set func_period $::env(HSYNC_FUNC_PERIOD)
}
set period [dict get [list func $func_period shift 50.0] $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en and test_mode are held low by the system in functional operation, and both are high
# while the chains shift.
set test_level [dict get {func 0 shift 1} $mode]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
# Views of the hardened block are written without the driver, which would count its delay into
# every arc from clk.
if {![info exists ::hsync_views] || !$::hsync_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set sample_in  [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set sample_out [get_ports s_axis_tready]
set report_in  [get_ports m_axis_tready]
set report_out [get_ports {m_axis_tdata* m_axis_tvalid}]
set bist_in    [get_ports {bist_en bist_sel* bist_addr* bist_wdata* bist_we bist_re}]
set bist_out   [get_ports {bist_ready bist_rdata*}]
set other_in   [get_ports {rst_n scan_en test_mode scan_in*}]
set other_out  [get_ports scan_out*]

if {$mode eq "func"} {
    set budget {sample 2.9 report 3.3 bist 3.6 other 3.6}
} else {
    set budget {sample 20.0 report 20.0 bist 20.0 other 20.0}
}

foreach group {sample report bist other} {
    set delay [dict get $budget $group]
    set inputs [set ${group}_in]
    set outputs [set ${group}_out]
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# asynchronous reset
# rst_n is asserted without a clock and released through the two-stage synchronizer (in test_mode
# it goes straight to the registers), so its paths are bounded to one period from the port.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# No hold check from rst_n: assertion is asynchronous and release is taken up by the synchronizer.
set_false_path -hold -from [get_ports rst_n]
