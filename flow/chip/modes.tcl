# Every mode is timed at both corners: func in the scenes of the corners,
# each test mode in scenes of its own, so that repair sees them all.
proc load_modes {} {
  global modes root slow_libs fast_libs tile_lib tile_lib_fast
  set_mode [lindex $modes 0]
  read_sdc $::sdc
  set_propagated_clock [all_clocks]
  foreach mode [lrange $modes 1 end] {
    read_sdc -mode $mode [file join $root constraints sca_chip_$mode.sdc]
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs [list $tile_lib]]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs [list $tile_lib_fast]]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

proc scene_of {mode corner} {
  return [expr {$mode eq [lindex $::modes 0] ? $corner : "${mode}_$corner"}]
}

# Extraction takes the kit's nominal rules, and each corner scales their
# capacitance by the spread of the kit's other rule sets, as sign-off does.
# The nets from the ports to the pads have no wire, but this extraction
# counts the pad's pin shapes as 1.5 pF of it, which sign-off's gives none
# and which would slow every input by a nanosecond at the slow corner. Those
# nets are left out.
#
# The platform's RC script, which the estimates need, also sets each cut
# layer's resistance in the database to its figure in kohm (0.002 for Via1,
# read as ohm), so that the extraction counts no via. The technology LEF
# gives 20 ohm for Via1 to Via4, 22 for Cont, 4 for TopVia1 and 2.2 for
# TopVia2, which sign-off's extraction counts, and a long net with many vias
# then has slews at sign-off that the flow does not see (21 pins over their
# limit on a 160 MHz layout, none in the flow). Timing with the vias
# counted left the 140 MHz chip's repair under the bound short by 1.9 ns
# after six rounds, so timing keeps the extraction without vias, and the
# electrical limits take a second one with the LEF's figures (run record
# Crosstalk bound 1).
proc lef_cut_resistance {lef} {
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set figures {}
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp "^END $layer\\s*\$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set figures $layer $ohms
    }
  }
  if {![dict size $figures]} {
    error "no cut layer with a resistance in $lef"
  }
  return $figures
}

# extraction of the layout into BASE.spef and its corners' copies, the cut
# layers at the resistance they have in the database
proc write_extracted {base} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $base.spef
  set source [open $base.spef]
  set nominal [read $source]
  close $source
  set ports {}
  foreach bterm [$::block getBTerms] {
    dict set ports [[$bterm getNet] getName] 1
  }
  foreach {line id name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $nominal] {
    if {[dict exists $ports $name]} {
      regsub "\n\\*D_NET \\*$id .*?\n\\*END\n" $nominal "\n" nominal
    }
  }
  foreach corner $::corners {
    set scaled [open ${base}_$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $::capacitance_scale($corner) PF"] $nominal]
    close $scaled
  }
}

# BASE.spef for timing, BASE_vias.spef for the electrical limits (the set
# "nominal")
proc read_extracted {base {set bound}} {
  set_operating_conditions -analysis_type on_chip_variation
  write_extracted $base
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [lef_cut_resistance $::tech_lef] {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  write_extracted ${base}_vias
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set ::coupling_read {}
  read_coupling $base $set
}

# The crosstalk bound of Timing: late paths count each coupling capacitance
# twice to ground and early ones leave it out. The set "bound" reads every
# corner so, for setup at the slow corner. The set "hold" keeps the bound at
# the fast corner, where hold is judged under it, and reads the slow corner
# nominal, since the bound's hold at the slow corner is no target and its
# repair would take the setup slack of the same paths. The set "nominal"
# reads every corner without the bound and with the vias counted, for the
# electrical limits. The set "sizing" reads every corner under the bound's
# own factors, where a grade repairs on others (settings.tcl).
proc read_coupling {base set} {
  if {[info exists ::coupling_read] && $::coupling_read eq [list $base $set]} {
    return
  }
  foreach corner $::corners {
    if {$set eq "nominal" || ($set eq "hold" && $corner eq "slow")} {
      set factors {1.0 1.0}
    } elseif {$set eq "sizing"} {
      set factors [list $::bound_late $::bound_early]
    } else {
      set factors [list $::coupling_late $::coupling_early]
    }
    foreach mode $::modes {
      set file [expr {$set eq "nominal" ? "${base}_vias_$corner.spef" : "${base}_$corner.spef"}]
      read_spef -corner [scene_of $mode $corner] -max -coupling_reduction_factor [lindex $factors 0] $file
      read_spef -corner [scene_of $mode $corner] -min -coupling_reduction_factor [lindex $factors 1] $file
    }
  }
  set ::coupling_read [list $base $set]
}

proc report_scenes {stage} {
  foreach mode $::modes {
    foreach corner $::corners {
      set scene [scene_of $mode $corner]
      puts [format "%s: %s %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $mode $corner \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }
}
