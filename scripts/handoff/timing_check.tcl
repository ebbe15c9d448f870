foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# constraints as sign-off applies them, parasitics read after them
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
}

set out [open $::env(HANDOFF_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

# endpoints
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    emit slack $side [$end check_role] [ns [$end slack]] [get_full_name [$end pin]]
  }
  emit worst $side [ns [sta::worst_slack_cmd $side]]
}

# ports: the worst slack of the paths from and to each port, and the same
# paths again with the common clock path's pessimism left in. A model holds
# no clock tree, so it can credit that pessimism only as far as its own
# ports; the second figures let a model be compared without the credit.
proc port_slack {port key side} {
  set worst ""
  foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set port_paths {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst [port_slack $port $key $side]
    if {$worst ne "" && abs($worst) < 1.0} {
      emit port $side [get_full_name $port] [ns $worst]
      lappend port_paths [list $port $key $side]
    }
  }
}
sta::set_crpr_enabled 0
foreach path $port_paths {
  lassign $path port key side
  set worst [port_slack $port $key $side]
  if {$worst eq ""} {
    error "timing check: no path [get_full_name $port] $side without the common clock path's credit"
  }
  emit port_plain $side [get_full_name $port] [ns $worst]
}
sta::set_crpr_enabled 1

# Drivers without parasitics. A net from a port to its pad cell and bond pad
# has no wire, since the pad's pin and the bond pad overlap, and extraction
# leaves it out: such nets are counted apart.
set pad_cells [split $::env(HANDOFF_PAD_CELLS)]
proc on_pads {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_property [$pin instance] ref_name]
    set known 0
    foreach pattern $::pad_cells {
      if {[string match $pattern $cell]} {
        set known 1
      }
    }
    if {!$known} {
      return 0
    }
  }
  return 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  error "timing check: cannot read report_parasitic_annotation"
}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set net [expr {[llength $port] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
  # An output that drives no net, such as a free spare cell's, has no wire
  # to extract and is counted apart.
  if {![llength $net] || $net eq "NULL"} {
    emit unannotated open $name
    continue
  }
  set kind [expr {[on_pads $net] ? "pad" : "other"}]
  emit unannotated $kind $name
}
close $out
puts "timing check: $::env(HANDOFF_TOP) written to $::env(HANDOFF_OUT)"
