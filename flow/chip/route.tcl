source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] modes.tcl]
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
detailed_placement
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
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
puts "route: [count_overflow $reports/route_congestion_repair.rpt] gcell edges over capacity after repair"
estimate_parasitics -global_routing
report_scenes repair

# The tile's abstract carries no gate areas, so its inputs are guarded by a
# diode each. Its wires inside count for every gate of the top on the same
# net, which sign-off's check reads from the abstract and the router's does
# not, so each of those gates gets a diode too. A diode stands on its pin
# and is legalised to the nearest row that its net may use; where that row
# is far, as beside the corridor lanes full of repeaters, it goes beside
# the net's driver instead, the last repeater before the pin.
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
global_route -end_incremental

# Fill goes in ahead of the detailed route, so that the router sees every
# cell that the GDS will hold. Decap cells stay out of the list because they
# break Metal1 spacing (M1.b) next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Long wires on the top metals that no bridge can cure get a diode on the
# routed layout, with the fill taken out to make room and put back after.
# Where repair finds no place for one, a diode goes beside each gate that
# the report names.
set extra_diodes 0
proc cure_antennas {stage} {
  global block reports antenna_diode antenna_margin diode_master fill_cells extra_diodes
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
  puts "$stage: [count_markers $reports/route_drc.rpt] markers, $antennas antenna violations"
  if {$antennas == 0} {
    return
  }
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
  check_antennas -report_file $reports/route_antennas.txt
  set report [open $reports/route_antennas.txt]
  foreach {line net pin} [regexp -all -inline -line {^Net: (\S+)\n\s+Pin:\s+(\S+)/} [read $report]] {
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_$extra_diodes"]
    [$diode findITerm A] connect [$block findNet $net]
    $diode setLocation {*}[[$block findInst $pin] getLocation]
    $diode setPlacementStatus PLACED
    join_region $diode
    incr extra_diodes
  }
  close $report
  adopt_into_fences
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
  puts "$stage: [count_markers $reports/route_drc.rpt] markers, $antennas antenna violations after diodes"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
cure_antennas route

# The layout is repaired once more on its extracted parasitics, which stray
# from the estimates most on the paths that hold cells have filled to
# their setup margin. Extraction drops the router's patches, which the
# detailed route after the repair makes again.
file mkdir $build/route
read_extracted $build/route/$design
report_scenes extracted
remove_fillers
global_route -start_incremental
repair_design_free
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
adopt_into_fences
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
cure_antennas repair
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
