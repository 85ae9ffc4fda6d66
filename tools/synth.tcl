# gatesyn script: gatesyn tools/synth.tcl OUT_DIR TOP SRAM SDC [-define NAME].. RTL_FILES..

lassign $argv out_dir top sram sdc_file
set sources [lrange $argv 4 end]
set defines {}
while {[lindex $sources 0] eq "-define"} {
    lappend defines -define [lindex $sources 1]
    set sources [lrange $sources 2 end]
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Scan flops are swapped in by the layout flow, so synthesis must leave them out. Delay cells
# are for hold repair, and the platform bars the rest.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

read_rtl -top $top {*}$defines {*}$sources

# Registers keep their names, places and polarity, so that the RTL check and eqcheck can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
