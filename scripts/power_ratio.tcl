foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLIST) {
  read_verilog $netlist
}

# link with the hierarchy kept, so that each block instance takes its own
# parasitics by its path
link_design -hier $::env(POWER_TOP)

# every driver, listed before any parasitics are read and again after
sta::redirect_file_begin drivers.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# parasitics, by instance path, with - for the top's own nets
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

sta::redirect_file_begin unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts "annotation listed"

read_sdc $::env(POWER_SDC)

# slews once, so that the notes of reducing the parasitics come before the
# reports
sta::find_delays

# cells of each group of the breakdown, set as power_groups
source $::env(POWER_GROUPS)

# one report for each run's activity, then one for each group
foreach {run saif} $::env(POWER_ACTIVITY) {
  puts "power run $run"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power -digits 6
  foreach {group cells} $power_groups {
    report_power -instances [get_cells $cells] -digits 6 > $run.$group.rpt
  }
  puts "power end $run"
}
