read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(PICTURE_DEF)

# supply wires would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
