# Picture of the placed block

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/placed.def

save_image -width 640 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/placed_picture.png
