set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]

# targets of the specification
array set target {
  tile_utilization 52.0
  top_utilization 54.0
  below 3.0
  above 5.0
  region_ceiling 80.0
  tile_channel 30.0
  corridor 60.0
  chains 4
  tile_spare_groups 20
  top_spare_groups 21
}

set failures 0
proc result {name ok detail} {
  puts [format "check %-22s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_um2 {box} {
  lassign [box_um $box] x1 y1 x2 y2
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![string match *fill* [$master getName]] \
    && ![string match *decap* [$master getName]]}]
}

proc inside {inner outer {slack 0.0}} {
  lassign $inner x1 y1 x2 y2
  lassign $outer a1 b1 a2 b2
  return [expr {$x1 >= $a1 - $slack && $y1 >= $b1 - $slack && $x2 <= $a2 + $slack && $y2 <= $b2 + $slack}]
}

proc overlaps {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second a1 b1 a2 b2
  return [expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}]
}

# edge of outline that a pin box lies on: bottom, top, left, right or none
proc edge_of {pin outline {near 1.5}} {
  lassign $pin x1 y1 x2 y2
  lassign $outline a1 b1 a2 b2
  if {$y1 - $b1 < $near} { return bottom }
  if {$b2 - $y2 < $near} { return top }
  if {$x1 - $a1 < $near} { return left }
  if {$a2 - $x2 < $near} { return right }
  return none
}

# scan chains: from a net, step through scan data pins, lockup latches,
# blocks' scan inputs and the buffers that repair put between them, until
# the end net
proc scan_step {net end {depth 64}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") \
        || ([string match sg13g2_dll* $master] && $pin eq "D") \
        || ([[$inst getMaster] isBlock] && $pin eq "scan_in")} {
      return [list $inst [scan_output $inst]]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend buffers $inst
    }
  }
  if {$depth > 0} {
    foreach buffer $buffers {
      set next [scan_output $buffer]
      if {$next eq $end} {
        return [list {} $end]
      }
      set step [scan_step $next $end [expr {$depth - 1}]]
      if {[llength $step]} {
        return $step
      }
    }
  }
  return {}
}

proc scan_output {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [[$inst findITerm scan_out] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trace_chain {start_net end_net} {
  set net $start_net
  set passed {}
  set limit [llength [[ord::get_db_block] getInsts]]
  while {$net ne $end_net} {
    set step [scan_step $net $end_net]
    if {![llength $step] || [llength $passed] > $limit} {
      return [list 0 $passed]
    }
    lassign $step inst net
    if {$net eq "NULL"} {
      return [list 0 $passed]
    }
    if {$inst ne ""} {
      lappend passed $inst
    }
  }
  return [list 1 $passed]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# spares and their ties, by the names that the flow gives them
source [file join $root flow spares.tcl]
set spare_pattern "^spare_.+_([join [lmap {kind master count} $spare_kinds { set kind }] |])_\\d+\$|^spare_.+_tie\\d+\$"
foreach {kind master count} $spare_kinds {
  if {$kind eq "flop"} {
    set spare_flops_per_group $count
  }
}

proc is_spare {name} {
  return [regexp $::spare_pattern $name]
}

proc tied_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_spare_flop {inst} {
  return [expr {[is_scan_flop $inst] && [string match spare_*_flop_* [$inst getName]] && [tied_clock $inst]}]
}

# Spare flops hold their clock on a tie cell and stay off the chains. A flop
# that has only one of the two marks fails, so that a spare joined to a clock
# without its scan connections, or a live flop left with a tied clock, is
# caught here rather than as a short chain.
proc spare_flops {expected chained} {
  set found 0
  set wrong {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set named [string match spare_*_flop_* $name]
    set tied [tied_clock $inst]
    if {$named && $tied} {
      incr found
      if {$name in $chained} {
        lappend wrong "$name on a chain"
      }
    } elseif {$named} {
      lappend wrong "$name clocked"
    } elseif {$tied} {
      lappend wrong "$name tied, not a spare"
    }
  }
  result spare-flops [expr {$found == $expected && ![llength $wrong]}] \
    "$found of $expected with the clock on a tie cell, off the chains [lrange $wrong 0 3]"
}

if {$level eq "chip"} {
  source [file join $root flow chip settings.tcl]
  foreach lef [list $tech_lef $cell_lef $io_lef $sram_lef $bondpad_lef $tile_lef] {
    read_lef $lef
  }
} else {
  source [file join $root flow tile settings.tcl]
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
}
# cell area of a DEF's components, from its COMPONENTS section, for the
# standard cells whose masters are loaded, spares left out
proc start_cell_area {def} {
  if {![file readable $def]} {
    error "check: no start database $def"
  }
  set db [ord::get_db]
  set area 0.0
  set inside 0
  set handle [open $def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst name]} {
      set master [$db findMaster $name]
      if {$master eq "NULL" || $master eq ""} {
        error "check: no LEF for $name in $def"
      }
      if {[is_spare $inst]} {
        continue
      }
      if {[string match CORE* [$master getType]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $handle
  return $area
}

read_def $def_file
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying [file tail $::env(CHECK_EDIT)]"
  source $::env(CHECK_EDIT)
}

set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set spare_ties 0
set cells {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    lappend cells $inst
    set area [area_um2 [$inst getBBox]]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      if {[regexp {_tie\d+$} [$inst getName]]} {
        incr spare_ties
      } else {
        incr spare_cells
      }
    }
  }
}

if {$level eq "tile"} {
  set outline [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $core x1 y1 x2 y2

  # utilization, spares apart
  set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set share [expr {100.0 * ($cell_area - $spare_area) / $core_area}]
  puts [format "spares: %d cells and %d ties, %.0f um2, %.1f %% of the core" $spare_cells $spare_ties $spare_area \
    [expr {100.0 * $spare_area / $core_area}]]
  result utilization [expr {$share >= $target(tile_utilization) - $target(below) && $share <= $target(tile_utilization) + $target(above)}] \
    [format "%.1f %% of the core, start target %.0f %%" $share $target(tile_utilization)]

  # keep-outs
  set outside 0
  foreach inst $cells {
    if {![inside [box_um [$inst getBBox]] $core 0.001]} {
      incr outside
    }
  }
  result keep-outs [expr {$outside == 0}] "$outside cells outside the core"

  # pin sides
  set sram_width [microns [[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth]]
  set corridor [expr {($TILE_WIDTH - $sram_width) / 2.0}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [box_um [$bterm getBBox]]
    set edge [edge_of $pin $outline]
    if {[string match list_* $name]} {
      lassign $pin px1 - px2
      set ok [expr {$edge eq "bottom" && ($px2 <= $corridor || $px1 >= $TILE_WIDTH - $corridor)}]
    } elseif {$name eq "clk" || [string match bcast_* $name]} {
      set ok [expr {$edge eq "right"}]
    } else {
      set ok [expr {$edge eq "top"}]
    }
    if {!$ok} {
      lappend wrong "$name ($edge)"
    }
  }
  result pin-sides [expr {![llength $wrong]}] \
    "[llength $wrong] pins off their edge or outside the [format %.1f $corridor] um corridors [lrange $wrong 0 4]"

  # routing layers
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
      lappend bad "[$bterm getName] unconnected"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set signal [expr {[[$bterm getNet] getSigType] eq "SIGNAL"}]
        if {($signal && $layer ni {Metal1 Metal2 Metal3 Metal4}) || (!$signal && $layer ne "Metal5")} {
          lappend bad "[$bterm getName] on $layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5} {
          lappend bad "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  lassign [split $signal_layers -] low high
  if {[[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 4} {
    lappend bad "signal layers $signal_layers"
  }
  result routing-layers [expr {![llength $bad]}] \
    "signals Metal1 to Metal4, supply on Metal5 [lrange [lsort -unique $bad] 0 4]"

  # scan chain, spare flops apart
  set flops [llength [lmap inst [$block getInsts] {
    if {![is_scan_flop $inst] || [is_spare_flop $inst]} continue
    set inst
  }]]
  set end_net [[$block findBTerm scan_out] getNet]
  lassign [trace_chain [[$block findBTerm scan_in] getNet] $end_net] done passed
  set stitched [llength [lmap inst $passed { if {![is_scan_flop $inst] || [is_spare_flop $inst]} continue; set inst }]]
  result scan-chain [expr {$done && $stitched == $flops && $flops > 0}] \
    "one chain through $stitched of $flops scan flops"
  spare_flops [expr {$target(tile_spare_groups) * $spare_flops_per_group}] [lmap inst $passed { $inst getName }]
} else {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
      lappend tiles $inst
    } elseif {$master eq $sram_master} {
      lappend srams $inst
    }
  }

  # macro orientations and places
  set wrong {}
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> tile
    lassign [box_um [$inst getBBox]] x y
    set expected [lindex $tile_orient $tile]
    lassign $tile_origin($tile) home_x home_y
    if {[$inst getOrient] ne $expected || abs($x - $home_x) > 0.01 || abs($y - $home_y) > 0.01} {
      lappend wrong "[$inst getName] [$inst getOrient] at $x $y for $expected at $home_x $home_y"
    }
  }
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] x y
    set home {}
    foreach key [array names sram_origin] {
      lassign $sram_origin($key) sx sy
      if {abs($x - $sx) < 0.01 && abs($y - $sy) < 0.01} {
        set home $key
      }
    }
    if {$home eq ""} {
      lappend wrong "[$inst getName] off every bank place"
    } elseif {[$inst getOrient] ne $sram_orient($home)} {
      lappend wrong "[$inst getName] [$inst getOrient] for $sram_orient($home)"
    }
  }
  result orientation [expr {![llength $wrong] && [llength $tiles] == 4 && [llength $srams] == 16}] \
    "[llength $tiles] tiles, [llength $srams] SRAMs [lrange $wrong 0 3]"

  # pairs: the lower SRAM of two that share a channel has its pins on top
  set wrong {}
  foreach first $srams {
    foreach second $srams {
      lassign [box_um [$first getBBox]] ax1 ay1 ax2 ay2
      lassign [box_um [$second getBBox]] bx1 by1 bx2 by2
      if {$ax1 != $bx1 || $by1 <= $ay2 || $by1 - $ay2 < $pair_gap + 1.0 || $by1 - $ay2 > 2 * $sram_height} {
        continue
      }
      if {[$first getOrient] ni {MX R180} || [$second getOrient] ni {R0 MY}} {
        lappend wrong "[$first getName] and [$second getName]"
      }
    }
  }
  result facing-pairs [expr {![llength $wrong]}] "[llength $wrong] pairs whose pins do not face [lrange $wrong 0 1]"

  # manufacturing grid and overlaps
  set bad {}
  set macros [concat $tiles $srams]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5 || ![inside [box_um $box] [box_um [$block getCoreArea]]]} {
      lappend bad [$inst getName]
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps [box_um $box] [box_um [$other getBBox]]]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  result macro-grid [expr {![llength $bad]}] "on the 5 nm grid, inside the core, apart [lrange $bad 0 2]"

  # channels between tiles and corridors beside columns
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> tile
    set tile_box($tile) [box_um [$inst getBBox]]
  }
  set gaps {}
  foreach {west east} {0 1 2 3} {
    lappend gaps [expr {[lindex $tile_box($east) 0] - [lindex $tile_box($west) 2]}]
  }
  foreach {south north} {0 2 1 3} {
    lappend gaps [expr {[lindex $tile_box($north) 1] - [lindex $tile_box($south) 3]}]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  result tile-channels [expr {$widest <= $target(tile_channel) && $narrowest > 0}] \
    [format "%.2f to %.2f um, at most %.0f" $narrowest $widest $target(tile_channel)]
  set corridors {}
  foreach tile {0 1 2 3} {
    lassign $tile_box($tile) tx1 ty1 tx2
    foreach inst $srams {
      lassign [box_um [$inst getBBox]] sx1 sy1 sx2
      if {$sx1 >= $tx1 - 1.0 && $sx2 <= $tx2 + 1.0 && ($sy1 < $ty1) == ($tile < 2)} {
        lappend corridors [expr {$sx1 - $tx1}] [expr {$tx2 - $sx2}]
      }
    }
  }
  set narrowest [tcl::mathfunc::min {*}$corridors]
  result corridors [expr {$narrowest >= $target(corridor) && [llength $corridors] == 32}] \
    [format "narrowest %.2f um, at least %.0f" $narrowest $target(corridor)]

  # regions and keep-outs
  set boxes {}
  set region_area 0.0
  foreach fence [$block getRegions] {
    foreach box [$fence getBoundaries] {
      lappend boxes [$fence getName] [box_um $box]
      set region_area [expr {$region_area + [area_um2 $box]}]
      set used([$fence getName]) 0.0
      set room([$fence getName]) [area_um2 $box]
    }
  }
  foreach name [array names region] {
    if {![info exists room($name)]} {
      lappend boxes $name $region($name)
      lassign $region($name) x1 y1 x2 y2
      set room($name) [expr {($x2 - $x1) * ($y2 - $y1)}]
      set used($name) 0.0
      set region_area [expr {$region_area + $room($name)}]
    }
  }
  set outside 0
  foreach inst $cells {
    set cell [box_um [$inst getBBox]]
    set home {}
    foreach {name box} $boxes {
      if {[inside $cell $box 0.001]} {
        set home $name
        break
      }
    }
    if {$home eq ""} {
      incr outside
    } else {
      set used($home) [expr {$used($home) + [area_um2 [$inst getBBox]]}]
    }
    foreach macro $macros {
      if {[overlaps $cell [box_um [$macro getBBox]]]} {
        incr outside
      }
    }
  }
  result keep-outs [expr {$outside == 0}] "$outside cells outside the regions or on a macro"

  # utilization over the regions
  # The start figure is the netlist's cell area before placement, read from
  # the regions stage, over the fences that hold that logic. The open lanes in
  # the corridors, channels and margins only take the repeaters that placement
  # adds, so they join the placed figure and the ceiling per region.
  set fence_area 0.0
  foreach fence [$block getRegions] {
    foreach box [$fence getBoundaries] {
      set fence_area [expr {$fence_area + [area_um2 $box]}]
    }
  }
  set start_area [start_cell_area $::env(CHECK_START_DEF)]
  set start_share [expr {100.0 * $start_area / $fence_area}]
  puts [format "spares: %d cells and %d ties, %.0f um2, %.1f %% of the fences" $spare_cells $spare_ties $spare_area \
    [expr {100.0 * $spare_area / $fence_area}]]
  set share [expr {100.0 * $cell_area / $region_area}]
  set fullest 0.0
  foreach name [lsort [array names room]] {
    set percent [expr {100.0 * $used($name) / $room($name)}]
    puts [format "region %-22s %9.0f um2 %5.1f %%" $name $room($name) $percent]
    set fullest [expr {max($fullest, $percent)}]
  }
  puts [format "placed: %.1f %% of %.0f um2 of regions, lanes included" $share $region_area]
  result utilization [expr {$start_share >= $target(top_utilization) - $target(below) && $start_share <= $target(top_utilization) + $target(above) && $fullest <= $target(region_ceiling)}] \
    [format "start %.1f %% of %.0f um2 of fences, target %.0f %%, fullest region placed %.1f %%" \
      $start_share $fence_area $target(top_utilization) $fullest]

  # pin sides: pads by interface, tiles' list pins outward and the rest
  # towards the cluster centre
  set die [box_um [$block getDieArea]]
  set wrong {}
  set south_pads {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      lappend wrong "$name without pad"
      continue
    }
    set edge [edge_of [box_um [$pad getBBox]] $die 400.0]
    switch -glob $name {
      host_in_* { set side left }
      host_out_* { set side right }
      default { set side bottom }
    }
    if {$edge ne $side} {
      lappend wrong "$name on $edge"
    }
    if {$side eq "bottom"} {
      lappend south_pads [list [lindex [box_um [$pad getBBox]] 0] $name]
    }
  }
  if {[lindex [lsort -real -index 0 $south_pads] 0 1] ne "clk"} {
    lappend wrong "clk is not the westmost south pad"
  }
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> tile
    set outline $tile_box($tile)
    set outer [expr {$tile / 2 ? "top" : "bottom"}]
    set inner [list [expr {$tile / 2 ? "bottom" : "top"}] [expr {$tile % 2 ? "left" : "right"}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$mterm getName]
      set edge [edge_of [box_um [$iterm getBBox]] $outline]
      if {[string match list_* $name] ? $edge ne $outer : $edge ni $inner} {
        lappend wrong "[$inst getName]/$name on $edge"
      }
    }
  }
  result pin-sides [expr {![llength $wrong]}] "[llength $wrong] pins or pads off their side [lrange $wrong 0 3]"

  # routing layers of the tile abstract
  set bad {}
  foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    set signal [expr {[$mterm getSigType] eq "SIGNAL"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {($signal && $layer ni {Metal1 Metal2 Metal3 Metal4}) || (!$signal && $layer ne "Metal5")} {
          lappend bad "[$mterm getName] on $layer"
        }
      }
    }
  }
  result routing-layers [expr {![llength $bad]}] \
    "tile signals Metal1 to Metal4, supply on Metal5, top $signal_layers [lrange [lsort -unique $bad] 0 3]"

  # four chains, each through one tile
  set through {}
  set chained {}
  set broken {}
  for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set ends {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        lappend broken "$port missing"
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          if {[[$other getMTerm] getName] in {p2c c2p}} {
            lappend ends [$other getNet]
          }
        }
      }
    }
    if {[llength $ends] != 2} {
      lappend broken "chain $chain has no pads"
      continue
    }
    lassign $ends start end
    lassign [trace_chain $start $end] done passed
    lappend chained {*}[lmap inst $passed { $inst getName }]
    set blocks [lmap inst $passed { if {![[$inst getMaster] isBlock]} continue; $inst getName }]
    if {!$done || [llength $blocks] != 1} {
      lappend broken "chain $chain: [expr {$done ? "[llength $blocks] tiles" : "not stitched"}]"
    }
    lappend through {*}$blocks
  }
  result scan-chains [expr {![llength $broken] && [llength [lsort -unique $through]] == 4}] \
    "$target(chains) chains, one tile each [lrange $broken 0 3]"
  spare_flops [expr {$target(top_spare_groups) * $spare_flops_per_group}] $chained
}

if {$failures} {
  puts "check_floorplan $level: $failures checks failed"
  exit 1
}
puts "check_floorplan $level: passed"
exit 0
