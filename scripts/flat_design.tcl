proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top [setting FLAT_TOP]
set corner [setting FLAT_CORNER]
set netlists [setting FLAT_NETLISTS]
set libraries [setting FLAT_LIBS]
set top_spef [setting FLAT_SPEF]
set reports [setting FLAT_REPORTS]
set physical [expr {[info exists ::env(FLAT_PHYSICAL)] ? $::env(FLAT_PHYSICAL) : ""}]
set pad_cells [expr {[info exists ::env(FLAT_PAD_CELLS)] ? $::env(FLAT_PAD_CELLS) : ""}]
set blocks {}
foreach item [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}] {
  lassign [split $item =] instance spef
  dict set blocks $instance $spef
}
set modes {}
foreach item [setting FLAT_MODES] {
  lassign [split $item =] mode sdc
  dict set modes $mode $sdc
}

# FLAT_CONTEXTS names the inputs that the level's users tie, one context a
# word, as NAME=PORT:VALUE,PORT:VALUE. The chip ties each tile's tile_id to
# the tile's number, and the timer's model of a gate's inputs that switch
# together finds in the tile's logic, with the number constant, pairs that a
# free tile_id hides (run record Crosstalk bound 1). A check with contexts
# times each mode free and then in each of them.
set contexts [dict create free {}]
foreach item [expr {[info exists ::env(FLAT_CONTEXTS)] ? $::env(FLAT_CONTEXTS) : ""}] {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $item -> name values] || $name eq "free" || [dict exists $contexts $name]} {
    puts "flat: cannot read the context $item"
    exit 1
  }
  set pairs {}
  foreach pair [split $values ,] {
    if {![regexp {^([^:]+):([01])$} $pair -> port value]} {
      puts "flat: cannot read $pair in the context $name"
      exit 1
    }
    lappend pairs $port $value
  }
  dict set contexts $name $pairs
}

# Holds the loaded mode's ports at a context's values, or frees them.
proc enter_context {name} {
  foreach {port value} [dict get $::contexts $name] {
    set found [get_ports -quiet $port]
    if {[llength $found] != 1} {
      puts "flat: the context $name names $port, which matches [llength $found] ports"
      exit 1
    }
    set_case_analysis $value $found
  }
}
# " in NAME (PORT=VALUE, ...)" for a report line, empty for the free context
proc context_text {name} {
  if {$name eq "free"} {
    return ""
  }
  return " in $name ([join [lmap {port value} [dict get $::contexts $name] {string cat $port = $value}] {, }])"
}
proc leave_context {name} {
  foreach {port value} [dict get $::contexts $name] {
    unset_case_analysis [get_ports $port]
  }
}

# inputs
set missing 0
foreach file [concat $netlists $libraries $top_spef [dict values $blocks] [dict values $modes]] {
  if {![file readable $file]} {
    puts "flat: missing $file"
    incr missing
  }
}
if {$missing} {
  exit 1
}
file mkdir $reports

foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}

# FLAT_COUPLING=bound reads every file twice as a bound on crosstalk: late
# paths with each coupling capacitance grounded twice, early paths with none.
# On-chip variation is what sends the two readings to the two sides, and it
# is set before the files are read.
set coupling [expr {[info exists ::env(FLAT_COUPLING)] ? $::env(FLAT_COUPLING) : ""}]
if {$coupling ni {"" bound}} {
  puts "flat: FLAT_COUPLING must be bound or empty, not $coupling"
  exit 1
}
set readings {{}}
if {$coupling eq "bound"} {
  set readings {{-max -coupling_reduction_factor 2} {-min -coupling_reduction_factor 0}}
}

proc read_parasitics {{readings ""}} {
  if {$readings eq ""} {
    set readings $::readings
  }
  if {$::coupling eq "bound"} {
    set_operating_conditions -analysis_type on_chip_variation
  }
  foreach options $readings {
    read_spef {*}$options $::top_spef
    dict for {instance spef} $::blocks {
      read_spef {*}$options -path $instance $spef
    }
  }
}

# coupling in the bound's parasitics
# A coupling capacitance is listed under both of its nets, so the share is
# that of the nets' own wire capacitance. Couplings under the extraction's
# threshold of 0.1 fF are counted apart. A file without coupling would give
# nominal timing under the bound's name, so it stops the run.
set small_coupling 0.1
proc coupling_census {spef} {
  set units {PF 1e3 FF 1.0}
  set design ""
  set scale ""
  set section ""
  set total 0.0
  set coupled 0.0
  set count 0
  set small_count 0
  set small 0.0
  set zero 0
  set in [open $spef]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$section eq "*DESIGN"} {
        regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> design
      } elseif {$section eq "*C_UNIT"} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> factor unit] && [dict exists $units [string toupper $unit]]} {
          set scale [expr {$factor * [dict get $units [string toupper $unit]]}]
        }
      }
      continue
    }
    if {$section ne "*CAP" || ![regexp {^\s*\S+\s+\S+\s+(\S+)(?:\s+(\S+))?\s*$} $line -> third fourth]} continue
    if {$scale eq ""} {
      close $in
      puts "flat: $spef has capacitances before its *C_UNIT"
      exit 1
    }
    if {$fourth eq ""} {
      set total [expr {$total + $third * $scale}]
      continue
    }
    set value [expr {$fourth * $scale}]
    set total [expr {$total + $value}]
    set coupled [expr {$coupled + $value}]
    incr count
    if {$value < $::small_coupling} {
      incr small_count
      set small [expr {$small + $value}]
      if {$value == 0} {
        incr zero
      }
    }
  }
  close $in

  if {$design eq "" || $scale eq ""} {
    puts "flat: $spef has no *DESIGN or no *C_UNIT in pF or fF"
    exit 1
  }
  set share [expr {$total > 0 ? $coupled / $total : 0.0}]
  set small_share [expr {$coupled > 0 ? $small / $coupled : 0.0}]
  set name ${design}_$::corner
  puts [format "flat: %s has %d couplings, %.1f of %.1f fF (%.4f), %d under %.1f fF with %.4f of the coupling, %d of them zero" \
    $spef $count $coupled $total $share $small_count $::small_coupling $small_share $zero]
  puts [format "FIGURE xtalk_couplings_%s %d" $name $count]
  puts [format "FIGURE xtalk_coupling_share_%s %.4f" $name $share]
  puts [format "FIGURE xtalk_couplings_small_%s %d" $name $small_count]
  puts [format "FIGURE xtalk_coupling_small_share_%s %.4f" $name $small_share]
  if {$coupled <= 0} {
    puts "flat: FAIL, $spef holds no coupling capacitance, so the bound would time it as nominal"
    exit 1
  }
}

if {$coupling eq "bound"} {
  foreach spef [lsort -unique [concat $top_spef [dict values $blocks]]] {
    coupling_census $spef
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A net that joins a pad to its bond pad and port by abutment has no wire to
# extract, so it is the one kind of net left without parasitics.
proc on_pads {driver} {
  set pin [get_ports -quiet $driver]
  if {![llength $pin]} {
    set pin [get_pins -quiet $driver]
  }
  if {![llength $pin]} {
    return 0
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![matches [get_property [get_property $load instance] ref_name] $::pad_cells]} {
      return 0
    }
  }
  return 1
}

# Links the design afresh, which drops the last mode's constraints, and
# times it with one mode's SDC and every level's parasitics.
proc load_mode {mode} {
  if {![link_design $::top]} {
    puts "flat: $::top does not link"
    exit 1
  }
  set untimed {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {![matches $master $::physical]} {
      dict lappend untimed $master [get_full_name $cell]
    }
  }
  dict for {master cells} $untimed {
    puts "flat: no timing view of $master ([llength $cells] cells, [lindex $cells 0] first)"
  }
  if {[dict size $untimed]} {
    exit 1
  }

  read_parasitics
  set ::clock_tree_built 1
  source [dict get $::modes $mode]
  set_propagated_clock [all_clocks]
  # An SDC that asks for clock arrivals leaves each net's reduced model in
  # place, and a set_load after that reaches none of them until the
  # parasitics are read again.
  read_parasitics

  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set listing [split $annotation \n]
  set bare [lsearch -regexp $listing {^Found \d+ unannotated drivers}]
  set partial [lsearch -regexp $listing {^Found \d+ partially unannotated drivers}]
  if {$bare < 0 || $partial < $bare} {
    puts "flat: cannot read the parasitic annotation report"
    exit 1
  }
  set missing {}
  foreach line [lrange $listing $bare+1 $partial-1] {
    set driver [string trim $line]
    if {$driver ne "" && ![on_pads $driver]} {
      lappend missing $driver
    }
  }
  foreach line [lrange $listing $partial+1 end] {
    if {[string trim $line] ne ""} {
      lappend missing [string trim $line]
    }
  }
  if {[llength $missing]} {
    set file $::reports/unannotated_${mode}_$::corner.rpt
    set out [open $file w]
    puts $out $annotation
    close $out
    puts "flat: [llength $missing] nets without full parasitics in $mode, [lindex $missing 0] first, all in $file"
    exit 1
  }
}
