source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] .. spacing.tcl]
set_thread_count $route_threads

define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $build/cts/$design.odb
set ::clock_tree_built 1
load_modes
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# markers of a DRC report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set open [open $report]
  set count [regexp -all -line {^violation type} [read $open]]
  close $open
  return $count
}

# gcell edges of a congestion report whose usage exceeds their capacity;
# the report also lists the edges that are just full
proc count_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set open [open $report]
  set count 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $open]] {
    if {$usage > $capacity} {
      incr count
    }
  }
  close $open
  return $count
}

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The straps and the ring on TopMetal2 are wider than 2.5 um, so a wire that
# runs beside one for over 50 um must keep 5 um from it (TM2.bR), which the
# technology LEF does not state. Strips along their long sides keep the
# router at that distance.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set keep [expr {round(($wide_topmetal2_spacing - 2.0) * $dbu)}]
set strips 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal2} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {min($x2 - $x1, $y2 - $y1) <= round(2.5 * $dbu)} {
        continue
      }
      if {$x2 - $x1 > $y2 - $y1} {
        odb::dbObstruction_create $block $topmetal2 $x1 [expr {$y1 - $keep}] $x2 $y1
        odb::dbObstruction_create $block $topmetal2 $x1 $y2 $x2 [expr {$y2 + $keep}]
      } else {
        odb::dbObstruction_create $block $topmetal2 [expr {$x1 - $keep}] $y1 $x1 $y2
        odb::dbObstruction_create $block $topmetal2 $x2 $y1 [expr {$x2 + $keep}] $y2
      }
      incr strips 2
    }
  }
}
puts "route: $strips strips kept clear beside wide TopMetal2"

# The clocks below the trunk and the SRAMs' control nets are spaced whole
# from the first global route, so that the router plans their tracks with
# the rule (Timing, section Crosstalk bound).
space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead

# The router writes a congestion report only where there is congestion, and
# later stages write theirs under the same name, so an old one goes first.
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 100 -verbose
puts "route: [count_overflow $reports/route_congestion.rpt] gcell edges over capacity at global route"
estimate_parasitics -global_routing
report_scenes global

# On the global routes the clock branches to the banks come out slower
# than their estimates, and the tiles' pins beside the trunk's end are
# early. Each tile's pin gets buffers until its earliest registers, by the
# delay of the tile's own tree that the view gives, arrive with the mean of
# the top's registers behind the trunk. The buffers keep the pin's edge
# sharp.
global_route -start_incremental
set gated [register_arrival [trunk_end_net]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lassign [delay_branch [$inst getName]/clk [list tile_arrival [$inst getName]] $gated \
      [pin_location_um [$inst findITerm clk]] $tile_balance_cells] count arrival
    puts [format "balance: %s at %.3f ns after %d buffers, top registers %.3f ns" [$inst getName] $arrival $count $gated]
  }
}

# A capture register may stand far along its channel from the SRAM's read
# pin, towards the corridor that its list wire takes, and the pin then
# drives more wire than its 64 fF allow. Such a pin gets a buffer in front
# of it, in the channel's fence.
set read_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [pin_location_um $iterm] x y
    set far 0.0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [location_um [$load getInst]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far > $sram_output_reach} {
      set fence [nearest_fence $x $y]
      insert_buffer -buffer_cell $sram_output_buffer -net [$net getName] -location [list $x $fence] \
        -buffer_name read_buffer -net_name read_buffer
      join_region [buffer_after $net $inst]
      incr read_buffers
    }
  }
}
puts "route: $read_buffers SRAM read pins buffered"
detailed_placement
space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead
global_route -end_incremental
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_design_free -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
adopt_into_fences
detailed_placement
space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
puts "route: [count_overflow $reports/route_congestion_repair.rpt] gcell edges over capacity after repair"
estimate_parasitics -global_routing
report_scenes repair

# The tile's inputs and the gates that it drives are guarded by a diode
# each, ahead of the repair of antennas. A diode stands on its pin and is
# legalised to the nearest row that its net may use; where that row is far,
# as beside the corridor lanes full of repeaters, it goes beside the net's
# driver instead, the last repeater before the pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set guarded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend guarded [list $net [$box xCenter] [$box yCenter]]
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      set key "[$net getName] [$cell getName]"
      if {[$load isInputSignal] && ![[$cell getMaster] isBlock] && ![[$cell getMaster] isPad] && ![info exists seen($key)]} {
        set seen($key) 1
        lassign [$cell getLocation] x y
        lappend guarded [list $net $x $y]
      }
    }
  }
}
set diodes {}
foreach entry $guarded {
  lassign $entry net x y
  set diode [odb::dbInst_create $block $diode_master "tile_antenna_[llength $diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  join_region $diode
  lappend diodes [list $diode $x $y]
}
global_connect
detailed_placement

set reach [expr {round($diode_reach * $dbu)}]
set moved 0
foreach entry $diodes {
  lassign $entry diode x y
  lassign [$diode getLocation] placed_x placed_y
  set driver [driver_of [[$diode findITerm A] getNet]]
  if {abs($placed_x - $x) + abs($placed_y - $y) > $reach && $driver ne "NULL"} {
    $diode setLocation {*}[$driver getLocation]
    join_region $diode
    incr moved
  }
}
detailed_placement
puts "route: [llength $diodes] diodes beside the tiles' pins, $moved of them beside the driver"

# antennas on the global routes, with the diode that placement was kept from
unset_dont_use $antenna_diode
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
adopt_into_fences
detailed_placement
space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead
global_route -end_incremental

# Fill goes in ahead of the detailed route, so that the router sees every
# cell that the GDS will hold. Decap cells stay out of the list because they
# break Metal1 spacing (M1.b) next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# markers and antenna violations left by a detailed route
proc report_route {stage} {
  global reports
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
  puts "$stage: [count_markers $reports/route_drc.rpt] markers, $antennas antenna violations"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
report_route route

# The layout is repaired once more on its extracted parasitics, which stray
# from the estimates most on the paths that hold cells have filled to
# their setup margin. Extraction drops the router's patches, which the
# detailed route after the repair makes again.
file mkdir $build/route
read_extracted $build/route/$design
report_scenes extracted
remove_fillers
global_route -start_incremental
space_coupled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $build/route/$design.spef \
  $sensitive_share $sensitive_always $sensitive_floor
repair_design_free -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# A hold cell may stand far from its load and drive a long wire over its
# slew limit, so the limits are repaired once more after the hold repair.
repair_design_free -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin

# The host inputs' hold cells are sized at the clock tree step, for the test
# modes, where the host registers take clk at the core's arrival, and on the
# extracted layout they leave up to 0.6 ns of hold slack at the fast corner.
# Their func setup at the slow corner pays about three times that. Cells
# come off each input's chain, largest first, while its hold slack at the
# fast corner keeps the trim margin in every mode.
set trimmed 0
foreach port [get_ports $host_input_ports] {
  set hold 1e9
  set chain {}
  foreach mode $modes {
    set_mode $mode
    set path [lindex [find_timing_paths -from $port -path_delay min -scenes [scene_of $mode fast]] 0]
    if {$path eq ""} {
      continue
    }
    set hold [expr {min($hold, [get_property $path slack])}]
    foreach point [get_property $path points] {
      set inst [$block findInst [file dirname [get_full_name [get_property $point pin]]]]
      if {$inst ne "NULL" && [string match $hold_cell_pattern [[$inst getMaster] getName]]} {
        dict set chain [$inst getName] $inst
      }
    }
  }
  set_mode [lindex $modes 0]
  set cells {}
  dict for {name inst} $chain {
    set arcs [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
    lappend cells [list $inst [expr {max([get_property $arcs delay_min_rise], [get_property $arcs delay_min_fall])}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    lassign $entry inst delay
    if {$hold - $delay < $host_trim_margin} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set hold [expr {$hold - $delay}]
    incr trimmed
  }
  puts [format "trim: %s hold slack %.3f ns at the fast corner after the trim" [get_full_name $port] $hold]
}
puts "trim: $trimmed hold cells taken off the host inputs"
adopt_into_fences
detailed_placement
space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead $build/route/$design.spef
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
report_route repair

# Long wires on the top metals that no bridge cures get diodes from the
# repair, which places them itself; the fill makes room and comes back.
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  report_route diodes
}
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
