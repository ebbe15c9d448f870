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

proc read_parasitics {} {
  read_spef $::top_spef
  dict for {instance spef} $::blocks {
    read_spef -path $instance $spef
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
