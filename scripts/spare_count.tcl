# Spare cells of one saved stage, against the list written at their placement.
# Run with FLOW_BUILD at the build folder and SPARE_STAGE at the stage's database.

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/spare_check.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build_dir/$::env(SPARE_STAGE).odb
set count [check_spare_list $build_dir/spares.tsv]
set used [check_spare_use $build_dir/spares_used.tsv]
puts "spares $count after $::env(SPARE_STAGE), none missing, moved or resized, [llength $used] in use\
    as listed: [join $used { }]"
