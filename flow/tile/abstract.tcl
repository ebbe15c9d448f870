source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_db $::env(TILE_IN).odb

# Every layer up to Metal5 already carries pins, rails or straps from the
# floorplan on, so the abstract blocks them over the whole outline and later
# stages change only the antenna figures.
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
