source [file join [file dirname [info script]] flat_design.tcl]

if {$coupling ne "bound"} {
  puts "crosstalk bound: FLAT_COUPLING must be bound"
  exit 1
}

# setup at the slow corner, hold at the fast one
set checks {slow {max setup} fast {min hold}}
if {![dict exists $checks $corner]} {
  puts "crosstalk bound: no check at the $corner corner"
  exit 1
}
lassign [dict get $checks $corner] side check
set other_side [dict get {max min min max} $side]
set other_check [dict get {setup hold hold setup} $check]

# host inputs, reported in func at the slow corner
set host_inputs [expr {[info exists ::env(XTALK_HOST_INPUTS)] ? $::env(XTALK_HOST_INPUTS) : ""}]
set host_clock [expr {[info exists ::env(XTALK_HOST_CLOCK)] ? $::env(XTALK_HOST_CLOCK) : ""}]
if {($host_inputs eq "") != ($host_clock eq "")} {
  puts "crosstalk bound: XTALK_HOST_INPUTS and XTALK_HOST_CLOCK go together"
  exit 1
}

proc host_input_slacks {mode} {
  set file $::reports/host_inputs_${mode}_$::corner.rpt
  set rows {}
  foreach pattern $::host_inputs {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      puts "crosstalk bound: no port matches $pattern"
      exit 1
    }
    foreach port $ports {
      set name [get_full_name $port]
      set found {}
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack] {
        if {[get_name [get_property $path startpoint_clock]] eq $::host_clock} {
          set found $path
          break
        }
      }
      if {$found eq ""} {
        puts "crosstalk bound: $name has no setup path from $::host_clock in $mode"
        exit 1
      }
      lappend rows [list [get_property $found slack] $name [get_full_name [get_property $found endpoint]]]
    }
  }

  set rows [lsort -real -index 0 $rows]
  set out [open $file w]
  puts $out "# setup slack of the host inputs from $::host_clock, $mode at the $::corner corner, under the bound"
  puts $out [format "%10s  %-20s %s" "slack ns" port endpoint]
  foreach row $rows {
    puts $out [format "%10.4f  %-20s %s" {*}$row]
  }
  close $out
  lassign [lindex $rows 0] worst port endpoint
  puts [format "crosstalk host inputs %s %s: %d ports, worst %.4f ns at %s to %s, all in %s" $mode $::corner \
    [llength $rows] $worst $port $endpoint $file]
  puts [format "FIGURE xtalk_host_in_setup_%s_%s_ns %.4f" $mode $::corner $worst]
}

set failures 0
foreach mode [dict keys $modes] {
  load_mode $mode

  dict for {context pairs} $contexts {
    enter_context $context
    # the free context keeps the figures' and reports' plain names
    set tag [expr {$context eq "free" ? "" : "_$context"}]
    set in [context_text $context]
    set worst [sta::worst_slack_cmd $side]
    set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {abs($worst) > 1.0 || ![llength $path]} {
      puts "crosstalk bound: no $check check is timed in $mode$in"
      exit 1
    }
    set worst [expr {$worst * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {capacitance slew} \
      -digits 4 > $reports/${check}_${mode}${tag}_$corner.rpt
    puts [format "crosstalk %-8s %-5s %-6s wns %9.4f ns  tns %11.4f ns  %s  at %s%s" $mode $corner $check $worst \
      $total [expr {$worst < 0 ? "FAIL" : "ok"}] $endpoint $in]
    puts [format "FIGURE xtalk_%s_%s%s_%s_ns %.4f" $check $mode $tag $corner $worst]
    puts [format "FIGURE xtalk_%s_tns_%s%s_%s_ns %.4f" $check $mode $tag $corner $total]
    if {$worst < 0} {
      incr failures
    }

    # the other check at this corner, stated and not judged
    set other [sta::worst_slack_cmd $other_side]
    if {abs($other) > 1.0} {
      puts "crosstalk $mode $corner: no $other_check check is timed$in"
    } else {
      set other_path [find_timing_paths -path_delay $other_side -group_path_count 1 -sort_by_slack]
      report_checks -path_delay $other_side -group_path_count 10 -format full_clock_expanded \
        -fields {capacitance slew} -digits 4 > $reports/${other_check}_${mode}${tag}_${corner}_info.rpt
      puts [format "crosstalk %-8s %-5s %-6s wns %9.4f ns  tns %11.4f ns  not judged  at %s%s" $mode $corner \
        $other_check [expr {$other * 1e9}] [expr {[sta::total_negative_slack_cmd $other_side] * 1e9}] \
        [get_full_name [get_property [lindex $other_path 0] endpoint]] $in]
      puts [format "FIGURE xtalk_%s_%s%s_%s_info_ns %.4f" $other_check $mode $tag $corner [expr {$other * 1e9}]]
    }

    if {$host_inputs ne "" && $mode eq "func" && $corner eq "slow" && $context eq "free"} {
      host_input_slacks $mode
    }
    leave_context $context
  }

  # Pessimism removal gives back the late-early gap on the shared clock
  # path, coupling included, though for setup the two edges are a cycle
  # apart and can meet other neighbours. The credit is stated for the worst
  # path with every context left, against that of nominal parasitics, read
  # last since they stay until the next mode.
  if {$check eq "setup"} {
    set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    set worst_path [lindex $path 0]
    set start [get_property $worst_path startpoint]
    set end [get_property $worst_path endpoint]
    set crpr_bound [expr {[$worst_path check_crpr] * 1e9}]
    read_parasitics {{-coupling_reduction_factor 1}}
    set again [lindex [find_timing_paths -from $start -to $end -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$again eq "" || [get_full_name [get_property $again startpoint]] ne [get_full_name $start]
        || [get_full_name [get_property $again endpoint]] ne $endpoint} {
      puts "crosstalk bound: no nominal path from [get_full_name $start] to $endpoint in $mode"
      exit 1
    }
    set crpr_nominal [expr {[$again check_crpr] * 1e9}]
    puts [format "crosstalk %-8s %-5s crpr %.4f ns, %.4f ns nominal, %.4f ns of coupling, worst setup path from %s" \
      $mode $corner $crpr_bound $crpr_nominal [expr {$crpr_bound - $crpr_nominal}] [get_full_name $start]]
    puts [format "FIGURE xtalk_crpr_%s_%s_ns %.4f" $mode $corner $crpr_bound]
    puts [format "FIGURE xtalk_crpr_nominal_%s_%s_ns %.4f" $mode $corner $crpr_nominal]
  }
}

if {$failures} {
  puts "crosstalk bound: FAIL, $failures modes or contexts with negative $check slack at the $corner corner"
  exit 1
}
puts "crosstalk bound: $check passed at the $corner corner"
