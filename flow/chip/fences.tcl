# cells that repair puts inside a fence belong to it, or legalisation
# would carry them out to the nearest open region; trunk_end holds the
# tiles' reset synchronizer alone, and the channel lanes beside it take the
# repeaters that pass
proc adopt_into_fences {} {
  set count 0
  foreach region [$::block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {[$group getName] eq "trunk_end"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr count
        }
      }
    }
  }
  puts "cells taken into fences: $count"
}
