proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the buffer that insert_buffer put after the driver of a net, whichever
# side of it keeps the net
proc buffer_after {net driver} {
  set other [driver_of $net]
  if {$other ne $driver} {
    return $other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a new cell inside a fence joins it, or legalisation carries it out
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

# points every step um along a path of corners in um, its end included
proc path_points {corners step} {
  set points {}
  set left 0.0
  lassign [lindex $corners 0] x0 y0
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along $left} {$along < $length} {set along [expr {$along + $step}]} {
      set share [expr {$along / $length}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set left [expr {$along - $length}]
    lassign $corner x0 y0
  }
  lappend points [lindex $corners end]
  return $points
}

# register clock pins in the fanout of a clock net, through buffers and
# gates; hardened blocks are left out, as the tree counts their own delay,
# and so is the host clock multiplexer, which passes clk in test modes only
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $::sram_master} {
      continue
    }
    if {[$master isPad] || [$inst getName] eq $::host_clock_mux} {
      continue
    }
    set pin [get_pins [iterm_name $iterm]]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
      continue
    }
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend sinks {*}[clock_sinks $next]
    }
  }
  return $sinks
}

proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ![regexp -nocase {nan|inf} $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
}

proc register_arrival {net} {
  return [lindex [arrival_range [clock_sinks $net]] 1]
}

proc report_clock_balance {args} {
  foreach net $args {
    lassign [arrival_range [clock_sinks $net]] least mean most count
    puts [format "balance: %s, %d registers, %.3f to %.3f ns, mean %.3f" [$net getName] $count $least $most $mean]
  }
}

# the delay from a block's clock pin to its earliest or latest register,
# as its timing view gives it for a rising edge of the given slew
proc view_insertion {lib slew side} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "$lib has no ${side}_clock_tree_path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

# cells in front of a load pin, until a measure of the branch behind it
# reaches the target; the new nets have no parasitics, so on an extracted
# layout only the cells count
proc delay_branch {pin measure target location cells} {
  set iterm [$::block findInst [file dirname $pin]]
  set iterm [$iterm findITerm [file tail $pin]]
  set now [{*}$measure]
  set count 0
  foreach {cell least} $cells {
    while {$target - $now > $least} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
        -buffer_name clock_balance -net_name clock_balance
      set delay [driver_of [$iterm getNet]]
      join_region $delay
      set_dont_touch [get_cells [$delay getName]]
      set now [{*}$measure]
      incr count
    }
  }
  return [list $count $now]
}

# the net behind the last repeater of the trunk
proc trunk_end_net {} {
  foreach inst [$::block getInsts] {
    if {![regexp {^clock_trunk\d+$} [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    set last 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^clock_trunk\d+$} [[$iterm getInst] getName]]} {
        set last 0
      }
    }
    if {$last} {
      return $net
    }
  }
  error "no clock trunk"
}

proc free_root {} {
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_free\d+$} [$inst getName]]} {
      return $inst
    }
  }
  error "no root buffer of the ungated branch"
}

# arrival at a tile's earliest registers, its clock pin and its own tree
# by the view
proc tile_arrival {name} {
  set pin [get_pins $name/clk]
  return [expr {[get_property $pin arrival_max_rise] + [view_insertion $::tile_lib [get_property $pin slew_max_rise] min]}]
}

proc location_um {inst} {
  set dbu [$::block getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]
}

proc pin_location_um {iterm} {
  set dbu [$::block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# the middle height of the pin channel fence nearest a point in um
proc nearest_fence {x y} {
  set best {}
  foreach name [array names ::region pin_channel_*] {
    lassign $::region($name) x1 y1 x2 y2
    set middle [expr {($y1 + $y2) / 2.0}]
    if {$x >= $x1 && $x <= $x2 && ($best eq "" || abs($middle - $y) < abs($best - $y))} {
      set best $middle
    }
  }
  return $best
}
