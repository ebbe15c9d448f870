source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
if {[file exists $tile_lib]} {
  read_liberty $tile_lib
}
read_db $build/pdn/$design.odb
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] capture.tcl]

# The forwarded clock leaves through an output pad into the board load, as its
# data do. Ideal clocks see neither pad, so until the tree is built
# host_out_clk takes its own pad's rising delay as latency, and the host
# outputs are judged as with propagated clocks.
set forward_pad [[pad_of_port $block host_out_clk] getName]
set forward_arc [get_timing_edges -from [get_pins $forward_pad/c2p] -to [get_pins $forward_pad/pad]]
estimate_parasitics -placement
set_clock_latency [get_property $forward_arc delay_max_rise] [get_clocks host_out_clk]

# global placement, then the scan chains by location
global_placement -density $place_density -random_seed $place_seed
place_capture_registers $capture_reach
stitch_chains
global_connect
source [file join [file dirname [info script]] spares.tcl]

# repair and legalisation
estimate_parasitics -placement
repair_design_free
adopt_into_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
adopt_into_fences
detailed_placement
check_placement -verbose

# figures at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v

# congestion of a trial global route, for the record only
global_route -allow_congestion -verbose -congestion_report_file $build/place/congestion.rpt
