foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# The model is written from the functional constraints, which time the host
# link against host_in_clk and the scan ports against clk. The board's
# drivers and loads are left out, so that the tables alone carry them. The
# case analysis on scan_en and the exception on the scan outputs' setup are
# left out too, so that the scan paths, which the tester times, stand in the
# model.
set source [open $::env(HANDOFF_SDC)]
set constraints [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]
      || [regexp {^\s*set_case_analysis\s.*\mscan_en\M} $line]
      || [regexp {^\s*set_false_path\s+-setup\s+-to\s.*\mscan_out\M} $line]} {
    continue
  }
  puts $constraints $line
}
close $source
close $constraints
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

set model $::env(HANDOFF_MODEL)
write_timing_model -library_name $::env(HANDOFF_MODEL_NAME) -cell_name $::env(HANDOFF_TOP) $model
