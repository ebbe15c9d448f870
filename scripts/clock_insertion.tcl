source [file join [file dirname [info script]] flat_design.tcl]

# targets of the specification, held at the slow corner
set max_insertion 5.9
set max_skew 0.8
set judged [expr {$corner eq "slow"}]

set clock [setting CLOCK_NAME]
if {[dict size $modes] != 1} {
  puts "clock insertion: name one mode, not [dict size $modes]"
  exit 1
}
load_mode [lindex [dict keys $modes] 0]

set root [get_property [get_clocks $clock] sources]
if {[llength $root] != 1 || ![get_property $root is_port]} {
  puts "clock insertion: $clock does not start at one port"
  exit 1
}

# late arrivals at a pin, keyed by clock edge and pin edge
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp "^\\($::clock (\[\\^v\])\\) r (\\S+) f (\\S+)" $line -> edge rise fall]} continue
    foreach {pin_edge times} [list r $rise f $fall] {
      if {[regexp {^[-\d.]+:([-\d.]+)$} $times -> late]} {
        dict set found $edge$pin_edge $late
      }
    }
  }
  return $found
}

set origin [arrivals $root]
if {![dict exists $origin ^r] || ![dict exists $origin vf]} {
  puts "clock insertion: no arrival of $clock at [get_full_name $root]"
  exit 1
}

# Each sink counts from the root edge that reaches it as a rising edge, so
# that a register behind an inverted branch is measured from the falling
# edge at the pad. Registers that case analysis hands to another clock are
# left out.
set insertion {}
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set times [arrivals $pin]
  if {[dict exists $times ^r]} {
    dict set insertion $pin [expr {[dict get $times ^r] - [dict get $origin ^r]}]
  } elseif {[dict exists $times vr]} {
    dict set insertion $pin [expr {[dict get $times vr] - [dict get $origin vf]}]
  }
}
if {![dict size $insertion]} {
  puts "clock insertion: $clock reaches no register"
  exit 1
}

# groups by level and kind
set groups {}
dict for {pin delay} $insertion {
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set group macros
  } elseif {[regexp {^([^/]+)/} $name -> parent]} {
    set group $parent
  } else {
    set group top
  }
  dict lappend groups $group $delay
}
dict for {group delays} $groups {
  puts [format "clock insertion %-8s %-6s %6d sinks  %7.4f to %7.4f ns" $corner $group [llength $delays] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}

set ranked [lsort -real -stride 2 -index 1 $insertion]
set early [lindex $ranked 1]
set late [lindex $ranked end]
set skew [expr {$late - $early}]
set report [open $reports/insertion_$corner.rpt w]
foreach {pin delay} $ranked {
  puts $report [format "%.4f %s" $delay [get_full_name $pin]]
}
close $report

puts [format "clock insertion %s earliest %.4f ns at %s" $corner $early [get_full_name [lindex $ranked 0]]]
puts [format "clock insertion %s latest %.4f ns at %s" $corner $late [get_full_name [lindex $ranked end-1]]]
puts [format "FIGURE flat_clock_insertion_%s_ns %.4f" $corner $late]
puts [format "FIGURE flat_clock_insertion_min_%s_ns %.4f" $corner $early]
puts [format "FIGURE flat_clock_skew_%s_ns %.4f" $corner $skew]

if {!$judged} {
  puts "clock insertion: reported at the $corner corner, judged at the slow one"
  exit 0
}
set failures 0
if {$late > $max_insertion} {
  puts [format "clock insertion: FAIL, %.4f ns is over %.1f ns" $late $max_insertion]
  incr failures
}
if {$skew > $max_skew} {
  puts [format "clock insertion: FAIL, skew %.4f ns is over %.1f ns" $skew $max_skew]
  incr failures
}
if {$failures} {
  exit 1
}
puts "clock insertion: passed"
