source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] .. spacing.tcl]

define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
scan_enable_free scan_en clk
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set reports $::env(TILE_REPORTS)
file mkdir $reports

# entries of a congestion or DRC report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set open [open $report]
  set count [regexp -all -line {^violation type} [read $open]]
  close $open
  return $count
}

space_sensitive_nets $sensitive_rule $sensitive_layers {} $sensitive_pins

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes a congestion report only where there is congestion, and
# later stages write theirs under the same name, so an old one goes first.
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
puts "route: [count_markers $reports/route_congestion.rpt] gcell edges over capacity at global route"

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
puts "route: [count_markers $reports/route_congestion_repair.rpt] gcell edges over capacity after repair"
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# Fill goes in ahead of the detailed route, so that the router sees every
# cell that the GDS will hold. Decap cells stay out of the list because they
# break Metal1 spacing (M1.b) next to some cells.
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: [count_markers $reports/route_drc.rpt] markers, $antennas antenna violations"
report_design_area

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
