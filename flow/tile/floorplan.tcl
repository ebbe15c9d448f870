source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $::env(TILE_NETLIST)
link_design sca_tile

# scan twins, before the grid is built
set swapped [scan_swap_flops $scan_twins scan_en]
puts "scan: $swapped flops replaced by their scan twins"

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $TILE_WIDTH $TILE_HEIGHT] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$TILE_WIDTH - $core_margin_x}] [expr {$TILE_HEIGHT - $core_margin_y}]]

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set strap_share [expr {2.0 * $strap_m4_width / $strap_m4_pitch}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area]
puts [format "floorplan: utilization %.1f %% of the core, %.1f %% of the core outside the Metal4 straps" \
  [expr {100.0 * $cell_area / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area * (1.0 - $strap_share))}]]

# pins
proc place_pin_row {names layer edge start step} {
  global TILE_WIDTH TILE_HEIGHT
  set position $start
  foreach name $names {
    switch $edge {
      bottom { set location [list $position 0] }
      top { set location [list $position $TILE_HEIGHT] }
      right { set location [list $TILE_WIDTH $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set step_x [expr {$pin_spacing_tracks * $track_pitch_x}]
set step_y [expr {$pin_spacing_tracks * $track_pitch_y}]

# list rows, bottom edge. The bank word's low half (lanes 0 and 1 of each bank)
# leaves the column by the left corridor and the high half by the right one,
# so each half lands at its own end of the edge, in lane order.
set lanes [expr {[llength [get_ports {list_data[*]}]] / 16}]
set left {}
set right {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set name "list_data\[[expr {16 * $lane + $bit}]\]"
    if {$lane % 4 < 2} {
      lappend left $name
    } else {
      lappend right $name
    }
  }
}
lappend left list_valid list_first
place_pin_row $left $pin_layer_vertical bottom $list_pin_corner_offset $step_x
place_pin_row $right $pin_layer_vertical bottom \
  [expr {$TILE_WIDTH - $list_pin_corner_offset - ([llength $right] - 1) * $step_x}] $step_x

# clock and broadcast, right edge next to the cluster centre
place_pin -pin_name clk -layer $pin_layer_horizontal \
  -location [list $TILE_WIDTH [expr {$TILE_HEIGHT - $clock_pin_corner_offset}]] -force_to_die_boundary
set broadcast [concat [port_names bcast_out_*] [port_names bcast_in_*]]
place_pin_row $broadcast $pin_layer_horizontal right \
  [expr {$TILE_HEIGHT - $control_pin_corner_offset}] [expr {-$step_y}]

# reset, scan, schedule and state read, top edge from the same corner
set control [concat {rst_n scan_en scan_in scan_out} [port_names tile_id*] \
  [port_names sched_*] [port_names state_read_*]]
place_pin_row $control $pin_layer_vertical top \
  [expr {$TILE_WIDTH - $control_pin_corner_offset}] [expr {-$step_x}]

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: $unplaced"
}

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
