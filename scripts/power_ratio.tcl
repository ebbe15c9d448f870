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

# parasitics, by instance path, with - for the top's own nets
foreach {path spef} $::env(POWER_SPEF) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
read_sdc $::env(POWER_SDC)

# one report for each run's activity
foreach {run saif} $::env(POWER_ACTIVITY) {
  puts "power run $run"
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_activity_annotation
  report_power -digits 6
  puts "power end $run"
}
