set here [file dirname [info script]]
read_liberty $::env(CASE_LIBERTY)
read_verilog $here/crosstalk_case.v

# the net data has 5 fF to ground and 20 fF to capture_clk in the SPEF
set ground 0.005
set coupling 0.020
set pins {launch/CLK launch/Q capture/CLK capture/D}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "crosstalk case: $message"
}

proc near {a b} {
  return [expr {abs($a - $b) < 1e-6}]
}

# Links afresh, so that each reading starts with no parasitics.
proc load {readings} {
  link_design crosstalk_case
  read_sdc $::here/crosstalk_case.sdc
  set_operating_conditions -analysis_type on_chip_variation
  foreach options $readings {
    read_spef {*}$options $::here/crosstalk_case.spef
  }
}

proc measure {} {
  with_output_to_variable text {report_net -digits 6 data}
  if {![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    puts "crosstalk case: FAIL, report_net gives no wire capacitance for data"
    exit 1
  }
  set result [dict create wire_low $low wire_high [expr {$high eq "" ? $low : $high}]]
  foreach pin $::pins {
    foreach side {min max} {
      foreach edge {rise fall} {
        dict set result $pin $side $edge [get_property [get_pins $pin] arrival_${side}_$edge]
      }
    }
  }
  dict set result setup [get_property [get_pins capture/D] slack_max]
  dict set result hold [get_property [get_pins capture/D] slack_min]
  return $result
}

# one reading for both sides at each factor
foreach factor {0 1 2} {
  load [list [list -coupling_reduction_factor $factor]]
  set uniform($factor) [measure]
  set load [expr {$ground + $factor * $coupling}]
  foreach side {wire_low wire_high} {
    if {![near [dict get $uniform($factor) $side] $load]} {
      fail [format "factor %d grounds %.6f pF on data, not %.6f pF" $factor [dict get $uniform($factor) $side] $load]
    }
  }
  set result $uniform($factor)
  set delay [expr {[dict get $result capture/D max rise] - [dict get $result launch/CLK max rise]}]
  puts [format "case factor %d  data wire %.4f pF  launch clock to capture D %.4f ns  setup %.4f ns  hold %.4f ns" \
    $factor [dict get $result wire_high] $delay [dict get $result setup] [dict get $result hold]]
  if {$factor > 0 && $delay <= $previous} {
    fail "factor $factor does not slow the path from launch to capture"
  }
  set previous $delay
}

# the bound, late from factor 2 and early from factor 0
load {{-max -coupling_reduction_factor 2} {-min -coupling_reduction_factor 0}}
set bound [measure]
puts [format "case bound     data wire %.4f to %.4f pF  setup %.4f ns  hold %.4f ns" \
  [dict get $bound wire_low] [dict get $bound wire_high] [dict get $bound setup] [dict get $bound hold]]
if {![near [dict get $bound wire_low] [dict get $uniform(0) wire_low]]
    || ![near [dict get $bound wire_high] [dict get $uniform(2) wire_high]]} {
  fail "the bound does not ground 0 and 2 times the coupling on data"
}
foreach pin $pins {
  foreach {side factor} {max 2 min 0} {
    foreach edge {rise fall} {
      set expected [dict get $uniform($factor) $pin $side $edge]
      set found [dict get $bound $pin $side $edge]
      puts [format "case bound     %-11s %s %s %.4f ns, factor %d alone %.4f ns" \
        $pin $side $edge $found $factor $expected]
      if {![near $found $expected]} {
        fail "the $side $edge arrival at $pin is not that of factor $factor"
      }
    }
  }
}
foreach check {setup hold} {
  foreach factor {0 1 2} {
    if {[dict get $bound $check] >= [dict get $uniform($factor) $check]} {
      fail "the bound's $check slack is no worse than that of factor $factor"
    }
  }
}

if {[llength $failures]} {
  puts "crosstalk case: FAIL, [llength $failures] claims do not hold"
  exit 1
}
puts "crosstalk case: passed, late paths take factor 2 and early paths factor 0"
