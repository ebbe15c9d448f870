# tile 1 shifted 20 um east, so the channel beside tile 0 is 50 um wide, and
# the SRAM next to tile 0 turned over, so its pins face the tile
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sca_tile" && [string match *1 [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20 * $dbu}] $y
  }
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    lassign $sram_origin(0,0) home_x home_y
    if {$x == round($home_x * $dbu) && $y == round($home_y * $dbu)} {
      $inst setPlacementStatus PLACED
      $inst setOrient MX
      $inst setLocation $x $y
    }
  }
}
