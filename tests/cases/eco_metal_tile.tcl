source [file join [file dirname [info script]] .. .. flow tile settings.tcl]

set started [clock seconds]
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set reports $::env(TILE_REPORTS)
set out $::env(TILE_OUT)
file mkdir $reports [file dirname $out]

proc report_timing_of {stage} {
  foreach corner $::corners {
    puts [format "metal: %s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# timing of the signed-off layout, on its own parasitics
read_spef $::env(TILE_IN).spef
report_timing_of before

proc register_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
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

set swap [register_net u_state.swap]
set written {}
for {set port 0} {$port < 4} {incr port} {
  lappend written [register_net "u_state.write_valid\[$port\]"]
}

# the copy's gate logic, all that swap reaches but the scan chain
set gate_pins {}
foreach iterm [$swap getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
    lappend gate_pins $iterm
  }
}
if {![llength $gate_pins]} {
  error "metal: u_state.swap reaches no gate"
}

# the gate logic's paths ahead of the change
set gate_names [lmap iterm $gate_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -through [get_pins $gate_names] -digits 3 \
    > $reports/metal_before_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -through [get_pins $gate_names] -digits 3 \
    > $reports/metal_before_hold_$corner.txt
}

# spares nearest to the registers and gates that the change joins
set points {}
foreach net [concat [list $swap] $written] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [centre_of [$iterm getInst]]
    }
  }
}
foreach iterm $gate_pins {
  lappend points [centre_of [$iterm getInst]]
}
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

# swap_taken = swap & ~|write_valid, as nor3(w0, w1, nand2(swap, nor2(w2, w3)))
set quiet [odb::dbNet_create $block eco_metal_writes_quiet]
set held [odb::dbNet_create $block eco_metal_swap_held]
set taken [odb::dbNet_create $block eco_metal_swap_taken]
set nor2 [take_spare sg13g2_nor2_1 $x $y]
set nand2 [take_spare sg13g2_nand2_1 $x $y]
set nor3 [take_spare sg13g2_nor3_1 $x $y]
hook $nor2 A [lindex $written 2]
hook $nor2 B [lindex $written 3]
hook $nor2 Y $quiet
hook $nand2 A $swap
hook $nand2 B $quiet
hook $nand2 Y $held
hook $nor3 A [lindex $written 0]
hook $nor3 B [lindex $written 1]
hook $nor3 C $held
hook $nor3 Y $taken
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $taken
}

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
source [file join [file dirname [info script]] .. .. flow spares.tcl]
spare_list [file dirname $out]/spares.csv 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef
report_timing_of after
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -through [get_nets eco_metal_swap_taken] -digits 3 \
    > $reports/metal_after_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -through [get_nets eco_metal_swap_taken] -digits 3 \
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
