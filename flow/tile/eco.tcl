source [file join [file dirname [info script]] settings.tcl]

set started [clock seconds]
set modes {func shift}
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# func in the corners' own scenes, shift in scenes of its own
set_mode func
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(TILE_SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

source $::env(RC_TCL)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set reports $::env(TILE_REPORTS)
file mkdir $reports
set out $::env(TILE_OUT)
file mkdir [file dirname $out]

proc scene_of {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# The chip ties each tile's tile_id to the tile's number. The timer counts
# a gate's inputs that carry one signal as switching together, and with the
# number held it finds such pairs that a free tile_id hides: at 160 MHz a
# path that met the bound by +0.21 ns free missed it by 0.19 ns with the
# number 1 or 2 (run record Crosstalk bound 1). With TILE_CONTEXTS=1 the
# layout is judged free and with each number, and repaired in each context
# that it fails in; the grade that needs it sets it (tile.mk).
set contexts [dict create free {}]
if {[info exists ::env(TILE_CONTEXTS)] && $::env(TILE_CONTEXTS) eq "1"} {
  dict set contexts id0 {tile_id[0] 0 tile_id[1] 0}
  dict set contexts id1 {tile_id[0] 1 tile_id[1] 0}
  dict set contexts id2 {tile_id[0] 0 tile_id[1] 1}
  dict set contexts id3 {tile_id[0] 1 tile_id[1] 1}
} elseif {[info exists ::env(TILE_CONTEXTS)] && $::env(TILE_CONTEXTS) ne "0"} {
  puts "eco: TILE_CONTEXTS must be 0 or 1, not $::env(TILE_CONTEXTS)"
  exit 1
}
# whether the loaded context misses setup (max) or hold (min) in any scene
proc context_misses {side} {
  foreach mode $::modes {
    foreach corner $::corners {
      if {[sta::worst_slack -$side -scene [scene_of $mode $corner]] < 0} {
        return 1
      }
    }
  }
  return 0
}
# holds the ports at a context's values in every mode, or frees them
proc enter_context {name} {
  foreach mode $::modes {
    set_mode $mode
    foreach {port value} [dict get $::contexts $name] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}
proc leave_context {name} {
  foreach mode $::modes {
    set_mode $mode
    foreach {port value} [dict get $::contexts $name] {
      unset_case_analysis [get_ports $port]
    }
  }
  set_mode func
}

# Extraction as at the finish stage, for every scene. Late paths count each
# coupling capacitance twice to ground and early ones leave it out, the
# crosstalk bound of Timing.
proc extract {base} {
  set_operating_conditions -analysis_type on_chip_variation
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
  foreach mode $::modes {
    foreach corner $::corners {
      read_spef -corner [scene_of $mode $corner] -max -coupling_reduction_factor $::coupling_late $base.spef
      read_spef -corner [scene_of $mode $corner] -min -coupling_reduction_factor $::coupling_early $base.spef
    }
  }
}

# Failing checks of the loaded layout in every scene and context, with their
# reports. Setup and hold count endpoints, the limits pins, each once however
# many scenes and contexts it fails in, and antennas count nets. The contexts
# that fail setup or hold are listed under setup_contexts and hold_contexts.
proc eco_check {stage} {
  global modes corners reports contexts
  set figures [dict create setup_wns 1e9 hold_wns 1e9 setup_contexts {} hold_contexts {}]
  set failing [dict create setup {} hold {} slew {} capacitance {} fanout {}]
  dict for {context pairs} $contexts {
    enter_context $context
    set tag [expr {$context eq "free" ? "" : "_$context"}]
    foreach mode $modes {
      set_mode $mode
      foreach corner $corners {
        set scene [scene_of $mode $corner]
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts [format "eco: %s %s %s%s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $mode $corner \
          [expr {$context eq "free" ? "" : " $context"}] $setup [sta::total_negative_slack -max -scene $scene] \
          $hold [sta::total_negative_slack -min -scene $scene]]
        dict set figures setup_wns [expr {min([dict get $figures setup_wns], $setup)}]
        dict set figures hold_wns [expr {min([dict get $figures hold_wns], $hold)}]
        set report $reports/eco_${stage}_$scene$tag.txt
        report_check_types -scenes $scene -violators -format end -max_delay -min_delay -recovery -removal \
          -clock_gating_setup -clock_gating_hold -max_slew -max_capacitance -max_fanout -digits 3 > $report
        set kind ""
        set handle [open $report]
        foreach line [split [read $handle] \n] {
          if {[regexp {^(max|min)_delay/} $line -> side]} {
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
          } elseif {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
            set kind $name
          } elseif {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            dict set failing $kind $name 1
            if {$kind in {setup hold} && $context ni [dict get $figures ${kind}_contexts]} {
              dict lappend figures ${kind}_contexts $context
            }
          }
        }
        close $handle
      }
    }
    set_mode func
    leave_context $context
  }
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
      fanout %d, antennas %d" $setup_wns $setup $hold_wns $hold $slew $capacitance $fanout $antennas]
    foreach kind {setup hold} {
      set names [set ${kind}_contexts]
      if {[llength $names]} {
        append text ", $kind missed in [join $names {, }]"
      }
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
extract $out
set before [eco_check before]
if {[failures $before] == 0} {
  file copy -force $::env(TILE_IN).odb $out.odb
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
  set fill [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]

  # Only the kinds that fail are repaired, so that a clean part of the layout
  # keeps its cells. Hold follows any setup repair, which may shorten paths.
  remove_fillers
  global_route -start_incremental
  # Setup and hold are repaired free where the check found them missed,
  # then in each context that still misses them after that repair; hold
  # follows setup in the same context.
  dict with before {
    if {$slew + $capacitance + $fanout > 0} {
      repair_design
    }
    dict for {context pairs} $contexts {
      enter_context $context
      if {$context eq "free"} {
        set repair_setup [expr {$context in $setup_contexts}]
        set repair_hold [expr {$repair_setup || $context in $hold_contexts}]
      } else {
        set repair_setup [context_misses max]
        set repair_hold [expr {$repair_setup || [context_misses min]}]
      }
      if {!$repair_setup && !$repair_hold} {
        leave_context $context
        continue
      }
      if {$repair_setup} {
        puts "eco: round $round repairs setup in the context $context"
        repair_timing -setup -setup_margin $setup_margin
      }
      puts "eco: round $round repairs hold in the context $context"
      repair_timing -hold -hold_margin $hold_margin
      leave_context $context
    }
  }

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
  global_route -end_incremental

  # route
  if {$fill > 0} {
    filler_placement $fill_cells
  }
  global_connect
  check_placement
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    if {$fill > 0} {
      filler_placement $fill_cells
    }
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
  extract $out
  set after [eco_check after_$round]
  set result "before: [summary $first]; after $round rounds: [summary $after], $markers route markers;\
   in the last round cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $rerouted;\
   in [expr {[clock seconds] - $started}] s"
  if {[failures $after] == 0 && $markers == 0} {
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
