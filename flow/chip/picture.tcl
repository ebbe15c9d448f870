source [file join [file dirname [info script]] settings.tcl]

set stage [setting PICTURE_STAGE place]
set image [setting PICTURE_FILE $build/$design.png]

read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $sram_lef
read_lef $bondpad_lef
read_lef $tile_lef
read_def $build/$stage/$design.def

# supply wires would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
