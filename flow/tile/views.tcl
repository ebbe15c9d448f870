source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(TILE_VIEW_LIB)
read_db $::env(TILE_IN).odb
read_spef $::env(TILE_IN).spef

# The chip's clock tree and buffers drive the tile's ports, so the view is
# written without the drivers that the tile's own constraints assume, which
# would otherwise be counted into every arc. It also drops the case analysis
# on scan_en, so that one view serves the chip in every mode.
set view $::env(TILE_VIEW)
set source [open $::env(TILE_SDC)]
set constraints [open $::env(TILE_VIEW_SDC) w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_case_analysis *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $view]] -cell_name sca_tile $view
