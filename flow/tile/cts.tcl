source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)
scan_enable_free scan_en clk
source $::env(RC_TCL)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# registers under one buffer or gate is larger.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -apply_ndr root_only
report_cts

# port budgets from the built tree
# The delays from before the tree are dropped first, or the new ones add to
# them instead of taking their place.
unset_input_delay -clock clk [all_inputs -no_clocks]
unset_output_delay -clock clk [all_outputs]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
scan_enable_free scan_en clk
set_propagated_clock [all_clocks]

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement

# reports
set reports $::env(TILE_REPORTS)
file mkdir $reports
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -digits 3
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
