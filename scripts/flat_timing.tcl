source [file join [file dirname [info script]] flat_design.tcl]

set failures 0
foreach mode [dict keys $modes] {
  load_mode $mode

  # each context of flat_design.tcl in turn; the free one keeps the plain names
  dict for {context pairs} $contexts {
    enter_context $context
    set tag [expr {$context eq "free" ? "" : "_$context"}]
    set in [context_text $context]
    foreach {side check} {max setup min hold} {
      set worst [sta::worst_slack_cmd $side]
      if {abs($worst) > 1.0} {
        puts "flat: no $check check is timed in $mode$in"
        exit 1
      }
      set worst [expr {$worst * 1e9}]
      set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
      report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 4 \
        > $reports/${check}_${mode}${tag}_$corner.rpt
      puts [format "flat %-8s %-5s %-6s wns %9.4f ns  tns %11.4f ns  %s%s" $mode $corner $check $worst $total \
        [expr {$worst < 0 ? "FAIL" : "ok"}] $in]
      puts [format "FIGURE flat_%s_%s%s_%s_ns %.4f" $check $mode $tag $corner $worst]
      puts [format "FIGURE flat_%s_tns_%s%s_%s_ns %.4f" $check $mode $tag $corner $total]
      if {$worst < 0} {
        incr failures
      }
    }
    leave_context $context
  }
}

if {$failures} {
  puts "flat timing: FAIL, $failures checks with negative slack at the $corner corner"
  exit 1
}
puts "flat timing: passed at the $corner corner"
