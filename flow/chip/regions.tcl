source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/macros/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {box} {
  lmap value $box {expr {round($value * $::dbu)}}
}

proc fence {name members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[to_dbu $::region($name)]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $members {
    set master [$inst getMaster]
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![$master isBlock] && ![$master isPad]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence $name has no cells"
  }
}

# ties: synthesis shares one tie cell of each kind across the die, so every
# macro gets its own, which then sits beside its pins
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *tie* [$master getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      dict lappend loads [$load getName] $iterm
    }
  }
  foreach name [lrange [dict keys $loads] 1 end] {
    set tie [odb::dbInst_create $block $master "${name}_[$master getName]"]
    set tie_net [odb::dbNet_create $block "${name}_[$master getName]_net"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach iterm [dict get $loads $name] {
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr ties
  }
}
global_connect
puts "ties: $ties tie cells added, one per macro and kind"

# the trunk's end holds the reset synchronizer of the tiles
set trunk_members {}
foreach inst [$block getInsts] {
  if {[string match $region_members(trunk_end) [$inst getName]]} {
    lappend trunk_members $inst
  }
}
fence trunk_end $trunk_members

# band ends by unit
foreach name {band_west band_east} {
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $region_members($name) {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  fence $name $members
}

# Pin channels take the capture registers on the read data, and the clock
# gates and tie cells of their own two SRAMs. The registers that drive the
# inputs of all four SRAMs, the bank's sequencer, stand together in the inner
# channel, so that its logic has one home.
proc sram_at {tile bank} {
  lassign $::sram_origin($tile,$bank) x y
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set box [$inst getBBox]
      if {[$box xMin] == $x && [$box yMin] == $y} {
        return $inst
      }
    }
  }
  error "no SRAM at bank $bank of tile $tile"
}

foreach tile {0 1 2 3} {
  foreach pair {inner outer} first {0 2} {
    set members {}
    foreach pattern $region_members(pin_channel_$pair) {
      set pattern [string map [list %d $tile] $pattern]
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
        }
      }
    }
    foreach bank {0 1 2 3} {
      set own [expr {$bank / 2 == $first / 2}]
      foreach iterm [[sram_at $tile $bank] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[$iterm isOutputSignal]} {
            set take [expr {$own && [$other isInputSignal]}]
          } elseif {![$other isOutputSignal]} {
            set take 0
          } elseif {[[$iterm getMTerm] getName] eq "A_CLK" || [string match *tie* [[$inst getMaster] getName]]} {
            set take $own
          } else {
            set take [expr {$pair eq "inner"}]
          }
          if {$take} {
            lappend members $inst
          }
        }
      }
    }
    fence pin_channel_${tile}_$pair $members
  }
}

# Synthesis names only the registers by their unit, so the logic between
# them is given to the fences afterwards. Every unfenced cell collects the
# fences that it reaches through unfenced cells, on through its loads and
# back through its drivers. It joins the one fence that its loads reach, as
# logic stands beside the register that takes its result, or else the one
# fence that its drivers reach. Logic whose loads lie in two fences or in a
# tile stays open, so that placement puts it between them.
proc anchor_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] ne "trunk_end"} {
    return [$group getName]
  }
  return {}
}

set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] eq "NULL" && [$master getType] eq "CORE" && ![string match *tie* [$master getName]]} {
    lappend loose $inst
    set reach(up,$inst) {}
    set reach(down,$inst) {}
    set next(up,$inst) {}
    set next(down,$inst) {}
  }
}

foreach inst $loose {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $grow_fanout} {
      continue
    }
    set way [expr {[$iterm isOutputSignal] ? "down" : "up"}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ($way eq "down" ? [$other isOutputSignal] : ![$other isOutputSignal])} {
        continue
      }
      if {[info exists reach(up,$cell)]} {
        lappend next($way,$inst) $cell
      } else {
        lappend reach($way,$inst) {*}[anchor_of $cell]
      }
    }
  }
}

foreach way {up down} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $loose {
      set found $reach($way,$inst)
      foreach cell $next($way,$inst) {
        lappend found {*}$reach($way,$cell)
      }
      set found [lsort -unique $found]
      if {$found ne $reach($way,$inst)} {
        set reach($way,$inst) $found
        set changed 1
      }
    }
  }
}

set joined 0
set open 0
foreach inst $loose {
  set fences $reach(down,$inst)
  if {![llength $fences]} {
    set fences $reach(up,$inst)
  }
  set group [expr {[llength $fences] == 1 ? [$block findGroup [lindex $fences 0]] : "NULL"}]
  if {$group ne "NULL"} {
    $group addInst $inst
    incr joined
  } else {
    incr open
  }
}
puts "grown: $joined cells joined their fence, $open stay open"

foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign $region([$group getName]) x1 y1 x2 y2
  puts [format "fence %s: %d cells, %.0f um2, %.1f %% of its box" [$group getName] \
    [llength [$group getInsts]] $area [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# everything outside the regions is a hard blockage: the core is cut into
# a grid on the region edges, and runs of blocked cells in a strip merge
set xs [list $core_llx $core_urx]
set ys [list $core_lly $core_ury]
foreach name [array names region] {
  lassign $region($name) x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]

proc is_open {x y} {
  foreach name [array names ::region] {
    lassign $::region($name) x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

set blockages 0
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  set y1 [lindex $ys $j]
  set y2 [lindex $ys [expr {$j + 1}]]
  set start {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    set open 1
    if {$i < [llength $xs] - 1} {
      set open [is_open [expr {($x + [lindex $xs [expr {$i + 1}]]) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
    if {!$open && $start eq ""} {
      set start $x
    } elseif {$open && $start ne ""} {
      odb::dbBlockage_create $block {*}[to_dbu [list $start $y1 $x $y2]]
      incr blockages
      set start {}
    }
  }
}
puts "placement blockages: $blockages"

file mkdir $build/regions
write_db $build/regions/$design.odb
write_def $build/regions/$design.def
