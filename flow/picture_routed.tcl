# Picture of the routed block

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

set image $root_dir/doc/images/${top}_routed.png
file mkdir [file dirname $image]
save_image -width 560 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $image
