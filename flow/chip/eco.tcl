source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] .. spacing.tcl]

set started [clock seconds]
set eco_in [setting ECO_IN $build/route/$design]
set out [setting ECO_OUT $build/eco/$design]
set reports [setting ECO_REPORTS $build/reports]
file mkdir [file dirname $out] $reports

define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $eco_in.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
load_modes
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# The output pads drive the board's load beyond their own Liberty limits,
# which sign-off's configuration lists, so their pins are not counted.
proc on_pad {pin} {
  if {![regexp {^(.*)/[^/]+$} $pin -> name]} {
    return 0
  }
  set inst [$::block findInst $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isPad]}]
}

# Failing checks of the extracted layout in every scene, with their
# reports: setup under the bound, hold under the hold set (modes.tcl), and
# slew, capacitance and fanout on nominal parasitics, as sign-off judges
# them, since the bound is one on timing. A first layout of commit 4404e9a
# ended its sixth round with setup and hold met and one capacitance limit
# missed under the bound (run record Crosstalk bound 1). Setup and hold count endpoints, the limits pins, each once
# however many scenes it fails in, and antennas count nets. The hold set
# stays loaded.
proc eco_check {stage base} {
  global modes corners reports
  set figures [dict create setup_wns 1e9 hold_wns 1e9]
  set failing [dict create setup {} hold {} slew {} capacitance {} fanout {}]
  set lines {}
  foreach {set side checks} {
    bound max {-max_delay -recovery -clock_gating_setup}
    nominal max {-max_slew -max_capacitance -max_fanout}
    hold min {-min_delay -removal -clock_gating_hold}
  } {
    if {$set eq "hold"} {
      set set $::eco_hold_set
    }
    read_coupling $base $set
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        set scene [scene_of $mode $corner]
        if {$set ne "nominal"} {
          set worst [sta::worst_slack -$side -scene $scene]
          dict set lines $scene $side [format "%s wns %.3f tns %.3f" [expr {$side eq "max" ? "setup" : "hold"}] \
            $worst [sta::total_negative_slack -$side -scene $scene]]
          set key [expr {$side eq "max" ? "setup_wns" : "hold_wns"}]
          dict set figures $key [expr {min([dict get $figures $key], $worst)}]
        }
        set report $reports/eco_${stage}_${scene}_${side}_$set.txt
        report_check_types -scenes $scene -violators -format end {*}$checks -digits 3 > $report
        set kind ""
        set handle [open $report]
        foreach line [split [read $handle] \n] {
          if {[regexp {^(max|min)_delay/} $line -> which]} {
            set kind [expr {$which eq "max" ? "setup" : "hold"}]
          } elseif {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
            set kind $name
          } elseif {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            if {$kind in {setup hold} || ![on_pad $name]} {
              dict set failing $kind $name 1
            }
          }
        }
        close $handle
      }
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      set scene [scene_of $mode $corner]
      puts "eco: $stage $mode $corner [dict get $lines $scene max] (bound), [dict get $lines $scene min] (hold set)"
    }
  }
  # Where the grade repairs on other factors, setup at the slow corner and,
  # where the grade asks, hold at the fast one under the bound's own are
  # counted for their repair and told, and fail nothing.
  dict set figures bound_setup 0
  dict set figures bound_hold 0
  if {[llength $::eco_bound_moves] || $::eco_bound_hold} {
    read_coupling $base sizing
    foreach {kind corner side check wanted} [list setup slow max -max_delay [llength $::eco_bound_moves] \
      hold fast min -min_delay $::eco_bound_hold] {
      if {!$wanted} {
        continue
      }
      set ends {}
      foreach mode $modes {
        set_mode $mode
        set scene [scene_of $mode $corner]
        set report $reports/eco_${stage}_${scene}_${side}_sizing.txt
        report_check_types -scenes $scene -violators -format end $check -digits 3 > $report
        set handle [open $report]
        foreach line [split [read $handle] \n] {
          if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            dict set ends $name 1
          }
        }
        close $handle
        puts [format "eco: %s %s %s %s wns %.3f tns %.3f (under the bound, told)" $stage $mode $corner $kind \
          [sta::worst_slack -$side -scene $scene] [sta::total_negative_slack -$side -scene $scene]]
      }
      dict set figures bound_$kind [dict size $ends]
    }
  }
  set_mode [lindex $modes 0]
  dict for {kind names} $failing {
    dict set figures $kind [dict size $names]
  }
  dict set figures antennas [check_antennas -report_file $reports/eco_${stage}_antennas.txt]
  return $figures
}

proc failures {figures} {
  set count 0
  foreach kind {setup hold slew capacitance fanout antennas} {
    incr count [dict get $figures $kind]
  }
  return $count
}

proc summary {figures} {
  dict with figures {
    set text [format "setup wns %.3f ns on %d endpoints, hold wns %.3f ns on %d, slew %d, capacitance %d,\
      fanout %d, antennas %d" $setup_wns $setup $hold_wns $hold $slew $capacitance \
      $fanout $antennas]
    if {[llength $::eco_bound_moves]} {
      append text ", setup under the bound $bound_setup endpoints (told)"
    }
    if {$::eco_bound_hold} {
      append text ", hold under the bound $bound_hold endpoints (told)"
    }
    return $text
  }
}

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

# the DEF goes out ahead of extraction, which drops the router's patches
write_def $out.def
read_extracted $out
set before [eco_check before $out]
if {[failures $before] == 0 && [dict get $before bound_setup] == 0 && [dict get $before bound_hold] == 0} {
  file copy -force $eco_in.odb $out.odb
  puts "eco: nothing to repair, [summary $before], in [expr {[clock seconds] - $started}] s"
  exit 0
}
puts "eco: to repair, [summary $before]"

set first $before
for {set round 1} {1} {incr round} {
  # cells and connections ahead of the repair
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  proc pins_of {net} {
    return [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [pins_of $net]
  }

  # Repair as on the extracted layout, of the kinds that fail alone, so that
  # a clean part of the layout keeps its cells: the limits on nominal
  # parasitics and setup under the bound, then hold. Hold repair keeps the setup margin under the bound
  # when hold is judged under it too. Under the hold set it waits for a
  # round without setup repair, since the parasitics are read again only
  # after the next extraction. The limits follow hold repair, whose cells
  # may stand far from their loads.
  remove_fillers
  global_route -start_incremental
  set repaired {}
  dict with before {
    if {$setup + $slew + $capacitance + $fanout > 0} {
      if {$slew + $capacitance + $fanout > 0} {
        read_coupling $out nominal
        repair_design_free -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
      }
      if {$setup > 0} {
        read_coupling $out bound
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
      }
      lappend repaired setup limits
    }
    if {[llength $eco_bound_moves] && $bound_setup > 0} {
      read_coupling $out sizing
      repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_last_gasp -sequence $eco_bound_moves
      lappend repaired "setup under the bound ([join $eco_bound_moves {, }])"
    }
    # hold under the bound's own factors, keeping the setup margin under them;
    # the limits follow, as after the hold repair below
    if {$eco_bound_hold && $bound_hold > 0} {
      read_coupling $out sizing
      repair_timing -hold -hold_margin $eco_bound_hold_margin -setup_margin $eco_setup_margin
      read_coupling $out nominal
      repair_design_free -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
      lappend repaired "hold under the bound"
    }
    if {$hold > 0 && ($eco_hold_set eq "bound" || ![llength $repaired])} {
      read_coupling $out $eco_hold_set
      repair_timing -hold -hold_margin $eco_hold_margin \
        -setup_margin [expr {$eco_hold_set eq "bound" ? $eco_setup_margin : $eco_hold_setup_margin}]
      read_coupling $out nominal
      repair_design_free -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
      lappend repaired hold
    }
  }
  puts "eco: round $round repairs [join $repaired {, }]"
  adopt_into_fences

  # Cells that the repair left as they were are locked while the new, resized
  # and moved ones are legalised, so that no wire needs to follow them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets whose pins changed, moved or were resized lose their wires
  proc changed {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::cells $name]
      || [dict get $::cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
      if {[changed [$iterm getInst]]} {
        set touched 1
      }
    }
    if {$touched} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  space_unruled_nets $sensitive_rule $sensitive_layers $sensitive_sources $sensitive_pins $sensitive_ahead $out.spef
  global_route -end_incremental

  # route
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

  # Long wires on the top metals that no bridge cures get diodes from the
  # repair, which places them itself; the fill makes room and comes back.
  if {[check_antennas -report_file $reports/eco_antennas.txt] > 0} {
    unset_dont_use $antenna_diode
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  set markers [count_markers $reports/eco_drc.rpt]

  # cells changed, fill aside
  set added 0
  set resized 0
  set moved 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
      continue
    }
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    dict set kept $name 1
    lassign [dict get $cells $name] old_master x y
    if {$old_master ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name cell} $cells {
    if {![dict exists $kept $name] && ![string match sg13g2_fill_* [lindex $cell 0]]} {
      incr removed
    }
  }

  write_db $out.odb
  write_def $out.def
  read_extracted $out
  set after [eco_check after_$round $out]
  set result "before: [summary $first]; after $round rounds: [summary $after], $markers route markers;\
   in the last round cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted;\
   in [expr {[clock seconds] - $started}] s"
  # Rounds go on while what is told under the bound still falls, as long as
  # nothing else fails; it fails nothing at the last round.
  set told [expr {[dict get $after bound_setup] + [dict get $after bound_hold]}]
  set told_before [expr {[dict get $before bound_setup] + [dict get $before bound_hold]}]
  if {[failures $after] == 0 && $markers == 0 && ($told == 0 || $told >= $told_before || $round == $eco_rounds)} {
    break
  }
  if {$round == $eco_rounds} {
    file delete $out.odb $out.def
    puts "eco: failed, $result"
    exit 1
  }
  puts "eco: round $round left [summary $after], $markers route markers"
  set before $after
}
puts "eco: repaired, $result"
