source [file join [file dirname [info script]] .. spares.tcl]

# groups at the centres of a grid over the core
set spare_columns 5
set spare_rows 4
set spare_core [[ord::get_db_block] getCoreArea]
set spare_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_places {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {([$spare_core xMin] + ($column + 0.5) * [$spare_core dx] / $spare_columns) / $spare_dbu}]
    set y [expr {([$spare_core yMin] + ($row + 0.5) * [$spare_core dy] / $spare_rows) / $spare_dbu}]
    lappend spare_places [list [format t%02d [llength $spare_places]] $x $y]
  }
}
spare_groups $spare_places
