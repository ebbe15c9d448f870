source [file join [file dirname [info script]] .. .. flow chip settings.tcl]
source [file join [file dirname [info script]] .. .. flow chip modes.tcl]

set started [clock seconds]
define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_modes
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(ECO_REPORTS)
set out $::env(ECO_OUT)
file mkdir $reports [file dirname $out]

# timing of the signed-off layout, extracted as at the finish stage
read_extracted $reports/metal_start
report_scenes "metal before"

proc register_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$net getName] has no driver"
}

# the net ahead of the buffers and the pairs of inverters that repair put on
# a wire; at 160 MHz rx_data[4] reaches done_clear's and2 through two
# sg13g2_inv_1
proc source_of {net} {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [source_of [[$inst findITerm A] getNet]]
  }
  if {[string match sg13g2_inv_* $master]} {
    set between [[$inst findITerm A] getNet]
    set first NULL
    foreach iterm [$between getITerms] {
      if {[$iterm isOutputSignal]} {
        set first [$iterm getInst]
      }
    }
    if {$first ne "NULL" && [string match sg13g2_inv_* [[$first getMaster] getName]]} {
      return [source_of [[$first findITerm A] getNet]]
    }
  }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free spare of a kind nearest to a point: its output is open and its
# inputs are on tie nets.
proc take_spare {master x y} {
  set best NULL
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [$inst getName] in $::spares_used} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [centre_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal: no free $master among the spares"
  }
  lappend ::spares_used [$best getName]
  return $best
}

# Pin of a spare onto a net, its tie net or open output left behind. The
# spares and their tie nets are dont_touch, which is lifted for the edit
# and set again once the spare is joined.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouchable $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# The stop register's D logic, and the decode of a write to the status
# register, which done_clear takes with bit 4 of the word in an and2.
set stop [[driver_of [register_net u_packet_engine.run_stop]] getInst]
set stop_d [$stop findITerm D]
set stop_packet [$stop_d getNet]
set bit0 [register_net "u_host_rx.rx_data\[0\]"]
set bit4 [register_net "u_host_rx.rx_data\[4\]"]
set clear [[driver_of [register_net u_packet_engine.done_clear]] getInst]
set clear_and [[driver_of [[$clear findITerm D] getNet]] getInst]
if {![string match sg13g2_and2_* [[$clear_and getMaster] getName]]} {
  error "metal: done_clear's D comes from [[$clear_and getMaster] getName], not an and2"
}
set status_write {}
foreach pin {A B} {
  set net [[$clear_and findITerm $pin] getNet]
  if {[source_of $net] ne $bit4} {
    lappend status_write $net
  }
}
if {[llength $status_write] != 1} {
  error "metal: done_clear's and2 does not take rx_data\[4\] on exactly one input"
}
set status_write [lindex $status_write 0]
puts "metal: stop register [$stop getName], packet stop [$stop_packet getName],\
 status write [$status_write getName]"

# the stop register's paths ahead of the change
set stop_pin [get_pins "[$stop getName]/D"]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -to $stop_pin -digits 3 > $reports/metal_before_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -to $stop_pin -digits 3 > $reports/metal_before_hold_$corner.txt
}

# spares nearest to the cells that the change joins
set points [list [centre_of $stop] [centre_of $clear_and] [centre_of [[driver_of $bit0] getInst]] \
  [centre_of [[driver_of $stop_packet] getInst]]]
set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]

# instances and places ahead of the change, fill included
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set spares_used {}
set touched {}
set untouchable {}
global_route -start_incremental

# run_stop's D = packet stop | (status write & bit 0), as inv(a21oi)
set stop_n [odb::dbNet_create $block eco_metal_stop_n]
set stop_next [odb::dbNet_create $block eco_metal_stop]
set aoi [take_spare sg13g2_a21oi_1 $x $y]
set inv [take_spare sg13g2_inv_1 $x $y]
hook $aoi A1 $status_write
hook $aoi A2 $bit0
hook $aoi B1 $stop_packet
hook $aoi Y $stop_n
hook $inv A $stop_n
hook $inv Y $stop_next
$stop_d disconnect
$stop_d connect $stop_next

# A tie cell left with no load keeps no net, as a spare's open output does.
dict for {name net} $touched {
  if {[string match spare_*_tie*_net $name] && [llength [$net getITerms]] == 1} {
    puts "metal: $name has no load left"
    dict unset touched $name
    set untouchable [lsearch -all -inline -not -exact $untouchable $net]
    odb::dbNet_destroy $net
  }
}
foreach object [lsort -unique $untouchable] {
  $object setDoNotTouch 1
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $spares_used {
  set inst [$block findInst $name]
  lassign [centre_of $inst] cx cy
  puts [format "metal: %s (%s) at %.2f %.2f um" $name [[$inst getMaster] getName] \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}
puts "metal: nets to route [lsort [dict keys $touched]]"

# Only the changed nets lose their wires, but the router may move wires of
# nearby nets to clear its markers.
global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/metal_drc.rpt]} {
  set handle [open $reports/metal_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

# A diode would add a cell, so an antenna fault fails the change, which
# must then take a spare nearer its loads.
set antennas [check_antennas -report_file $reports/metal_antennas.txt]

# cells against the start: none added, removed, resized, moved or turned
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
incr changed [expr {[dict size $cells] - [llength [$block getInsts]]}]

# final files, written ahead of extraction as at the finish stage
write_db $out.odb
write_def $out.def
write_verilog $out.v
write_verilog -include_pwr_gnd ${out}_power.v
source [file join $root flow spares.tcl]
spare_list [file dirname $out]/spares.csv 1
read_extracted $out
report_scenes "metal after"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -through [get_nets eco_metal_stop] -digits 3 \
    > $reports/metal_after_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -through [get_nets eco_metal_stop] -digits 3 \
    > $reports/metal_after_hold_$corner.txt
}

set result "[llength $spares_used] spares, [dict size $touched] nets routed, $markers route markers,\
 $antennas antenna nets, $changed cells changed, in [expr {[clock seconds] - $started}] s"
if {$markers > 0 || $antennas > 0 || $changed > 0} {
  file delete $out.odb $out.def
  puts "metal: failed, $result"
  exit 1
}
puts "metal: changed, $result"
