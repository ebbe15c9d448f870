source [file join [file dirname [info script]] flat_design.tcl]

# the release of rst_n at the seven reset_sync copies, against the clock at
# each copy, as the reset tail of the specification counts it
set copies {u_clock_root.u_core_reset u_reset_east u_reset_bank0 u_reset_bank1 u_reset_bank2 u_reset_bank3
  u_reset_cluster}
set reference u_clock_root.u_core_reset
set clock [setting CLOCK_NAME]
set period [setting CORE_PERIOD]
set side [expr {$corner eq "slow" ? "max" : "min"}]

if {[dict size $modes] != 1 || [lindex [dict keys $modes] 0] ne "func"} {
  puts "reset spread: name the func mode alone"
  exit 1
}
load_mode func

# sign-off cuts the reset pins' hold in func, which leaves no early arrival
# to read, so the cut is lifted here
unset_path_exceptions -hold -from [get_ports rst_n]

# the first stage's flop, not the tie cell that synthesis named after it
proc first_stage {copy} {
  set pattern [string map {. *} $copy]*stage1*
  set cells {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] == 1} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    puts "reset spread: $copy has [llength $cells] first-stage flops"
    exit 1
  }
  return $cells
}

proc pin_of {cell name} {
  set pin [get_pins -quiet [get_full_name $cell]/$name]
  if {[llength $pin] != 1} {
    puts "reset spread: [get_full_name $cell] has no pin $name"
    exit 1
  }
  return $pin
}

# arrival of the release, the rising edge of rst_n, at a pin
proc release_arrival {pin} {
  set arrival [get_property $pin arrival_${::side}_rise]
  if {![string is double -strict $arrival] || [regexp -nocase {inf|nan} $arrival]} {
    puts "reset spread: no $::side arrival of rst_n at [get_full_name $pin]"
    exit 1
  }
  return $arrival
}

# clock arrival at a register's clock pin, the rising edge that clocks it
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($::clock \\^\\) r (\\S+) f" $line -> times]
        && [regexp {^([-\d.]+):([-\d.]+)$} $times -> early late]} {
      return [expr {$::side eq "max" ? $late : $early}]
    }
  }
  puts "reset spread: no rising arrival of $::clock at [get_full_name $pin]"
  exit 1
}

puts [format "%-28s %10s %10s %10s" copy release clock offset]
set offsets {}
foreach copy $copies {
  set cell [first_stage $copy]
  set release [release_arrival [pin_of $cell RESET_B]]
  set latency [clock_arrival [pin_of $cell CLK]]
  set offset [expr {$release - $latency}]
  dict set offsets $copy $offset
  puts [format "%-28s %10.4f %10.4f %10.4f" $copy $release $latency $offset]
  puts [format "FIGURE reset_release_%s_%s_ns %.4f" [string map {. _} $copy] $corner $release]
}

# the offset is the release's place before the copy's own clock edges
set values [dict values $offsets]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
set behind [expr {[tcl::mathfunc::max {*}$values] - [dict get $offsets $reference]}]
puts [format "reset spread: %.4f ns over the copies at the %s corner (%.2f periods), latest %.4f ns behind %s" \
  $spread $corner [expr {$spread / $period}] $behind $reference]
puts [format "FIGURE reset_spread_%s_ns %.4f" $corner $spread]
